# Lane miter, flattened
prep -top lane_miter
# Every register starts at zero, which is sound because the first step is in reset
setundef -zero -init
flatten
