#!/bin/sh
# OpenSTA with the sign-off tool's folder hidden, as a chip team without that tool reads the hand-off
# The session runs in a mount namespace of its own, in which an empty read-only tmpfs covers each folder of
# HANDOFF_HIDE (default /opt/signoff); the rest of the machine is seen as it is. Arguments go to sta.
# The ORFS run target calls it as its OPENROAD_EXE.
set -eu
if [ "${HANDOFF_HIDDEN_INSIDE:-}" = 1 ]; then
    for dir in ${HANDOFF_HIDE:-/opt/signoff}; do
        [ -d "$dir" ] || continue
        mount -t tmpfs -o ro,size=4k,mode=0555 hidden "$dir"
    done
    exec "${HANDOFF_STA:-sta}" "$@"
fi
HANDOFF_HIDDEN_INSIDE=1 exec unshare --mount --map-root-user --propagation private -- "$0" "$@"
