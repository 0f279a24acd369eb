# Hand-off views

VIEWS := build/views
VIEW_CORNERS := SS TT FF

.PHONY: views

# Write each corner's timing view and parasitics in a session of its own
$(VIEWS)/rma_engine_%.lib: build/flow/10_eco.odb flow/views.tcl
	@mkdir -p $(VIEWS) build/logs
	VIEW_CORNER=$* $(LAYOUT) flow/views.tcl 2>&1 | tee build/logs/views_$*.log

# Collect the layout, bump map, IR report and chain description beside them
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rma_engine_$(corner).lib) build/flow/final.gds check-ir scan-chains
	cp build/flow/final.gds $(VIEWS)/rma_engine.gds
	cp build/flow/bumps.csv $(VIEWS)/rma_engine.bumps.csv
	cp $(IR_REPORT) $(VIEWS)/rma_engine.ir.rpt
	cp build/scan/rma_engine.stil $(VIEWS)/rma_engine.stil
	@echo "views: $(VIEWS) holds the GDS, LEF, Liberty by corner, netlist, SPEF by corner, SDC, bump map, IR report and chain description"
