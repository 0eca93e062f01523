# Metal-only ECOs on the final layout

# Each ECO lives in eco/NAME: connections.txt lists the connections to make, rtl.patch the RTL change
# that they implement. The layout goes to a flow variant of its own, so the release build stays as it is.
ECO ?= rehearsal
ECO_VARIANT = metal_$(ECO)
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/acc/$(ECO_VARIANT)
ECO_FLOW = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)
ECO_WORK = build/eco/$(ECO)

.PHONY: metal-eco metal-eco-layout metal-eco-rtl metal-eco-signoff metal-eco-bad

metal-eco: metal-eco-layout metal-eco-rtl

# Connect the spares in metal, then fill, report and stream the variant as the flow's last steps do
metal-eco-layout:
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "metal-eco: no final database $(FLOW_RESULTS)/6_final.odb"; exit 1; }
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	for name in 6_0_start 5_route 6_1_fill; do cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/$$name.sdc; done
	$(ECO_FLOW) run RUN_SCRIPT=flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal_eco ECO_CHANGES=$(abspath eco/$(ECO)/connections.txt)
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds

# Apply the RTL change to a copy of the sources and synthesize it with the flow's own script
metal-eco-rtl:
	rm -rf $(ECO_WORK)/rtl $(ECO_WORK)/flow
	mkdir -p $(ECO_WORK)
	cp -r rtl $(ECO_WORK)/rtl
	patch -d $(ECO_WORK) -p1 --no-backup-if-mismatch <eco/$(ECO)/rtl.patch
	sed 's|"rtl/|"$(ECO_WORK)/rtl/|' design.json >$(ECO_WORK)/design.json
	$(FLOW_MAKE) WORK_HOME=$(ECO_WORK)/flow VERILOG_FILES="$(patsubst rtl/%,$(ECO_WORK)/rtl/%,$(sort $(wildcard rtl/*.v)))" synth

# Sign-off of the variant against the release's final database
ECO_CHECKS ?= lock,design,equiv,rtl,structure,crossings,frozen,placement,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
metal-eco-signoff:
	$(SIGNOFF) run signoff/acc_$(ECO).toml --only $(ECO_CHECKS) --out build/signoff/acc_$(ECO)

# Connect a spare to a clock trunk, which must fail before anything is routed
metal-eco-bad:
	$(MAKE) --no-print-directory metal-eco-layout ECO=bad
