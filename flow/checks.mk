# Own checks of the targets that sign-off does not measure, on the latest saved stage

CHECK_STAGE ?= $(if $(wildcard $(FLOW_BUILD)/6_final.def),6_final,3_place)
CHECK_DEF := $(FLOW_BUILD)/$(CHECK_STAGE).def
CHECK_ODB := $(FLOW_BUILD)/$(CHECK_STAGE).odb

CHECK_FLOORPLAN := $(FLOW_BUILD)/reports/2_1_floorplan.txt
CHECK_CHAINS := $(FLOW_BUILD)/reports/3_place_scan.txt

.PHONY: own-checks scan-shift-sim x-reset-sim scan-enable-timing

# Every check runs, and the target fails if any of them does
own-checks:
	@status=0; \
	python3 scripts/check_bist_schedule.py --plan doc/plan.rst --mbist rtl/rsch_mbist.sv --top rtl/rsch.sv || status=1; \
	python3 scripts/check_vt_share.py $(CHECK_DEF) || status=1; \
	python3 scripts/check_hold_buffers.py $(CHECK_DEF) || status=1; \
	python3 scripts/check_outline.py --floorplan $(CHECK_FLOORPLAN) \
	  --stage $(FLOW_BUILD)/reports/$(CHECK_STAGE).txt || status=1; \
	python3 scripts/check_floorplan.py --settings flow/rsch/setup.tcl \
	  --floorplan $(CHECK_FLOORPLAN) --def $(CHECK_DEF) || status=1; \
	exit $$status

# Scan shift through all chains of the stage's netlist
scan-shift-sim:
	python3 scripts/scan_shift_sim.py --odb $(CHECK_ODB) --chains $(CHECK_CHAINS) \
	  --work $(FLOW_BUILD)/scan_shift

# Four-state simulation of the stage's netlist: no control output unknown after reset
x-reset-sim:
	python3 scripts/x_reset_sim.py --odb $(CHECK_ODB) --work $(FLOW_BUILD)/x_reset

# Shift-mode timing of scan_en and the scan inputs' hold on the final stage, one corner a session
scan-enable-timing:
	@mkdir -p $(FLOW_BUILD)/logs
	for corner in slow fast; do \
	  RSCH_CORNER=$$corner openroad -threads $(THREADS) -no_init -exit flow/rsch/report_scan_enable.tcl \
	    > $(FLOW_BUILD)/logs/6_final_scan_enable_$$corner.log 2>&1 || exit 1; \
	  grep '^scan_en \|^scan_in ' $(FLOW_BUILD)/logs/6_final_scan_enable_$$corner.log; \
	done
