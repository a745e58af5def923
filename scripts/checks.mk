# ============================================================================
# checks.mk : own checks of scan, threshold voltages and floorplans
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
CHECK_DIR     := $(or $(BUILD),build)/checks
CHECK_PDK      = $(FLOW_HOME)/platforms/asap7
CHECK_THREADS ?= 4
CHECK_OPENROAD = timeout 600 openroad -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: own-checks own-checks-faults check-netlists check-scan check-scan-part check-scan-top check-slvt \
        check-top-floorplan check-part-utilization \
        check-scan-fault check-slvt-fault check-top-floorplan-fault check-part-utilization-fault

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final netlists and layouts once they exist, the placed ones until then.
# CHECK_STAGE=final allows only the final ones.
CHECK_STAGE        ?= latest
PART_FINAL_NETLIST := build/tcu_part/final/tcu_part.v
TOP_FINAL_NETLIST  := build/tcu/final/tcu.v
TOP_FINAL_DEF      := build/tcu/final/tcu.def
PART_FINAL_DEF     := build/tcu_part/final/tcu_part.def

ifeq ($(CHECK_STAGE),final)
CHECK_PART_NETLIST ?= $(PART_FINAL_NETLIST)
CHECK_TOP_NETLIST  ?= $(TOP_FINAL_NETLIST)
CHECK_TOP_DEF      ?= $(TOP_FINAL_DEF)
else
CHECK_PART_NETLIST ?= $(or $(wildcard $(PART_FINAL_NETLIST)),$(CHECK_DIR)/tcu_part/place.v)
CHECK_TOP_NETLIST  ?= $(or $(wildcard $(TOP_FINAL_NETLIST)),$(CHECK_DIR)/tcu/place.v)
CHECK_TOP_DEF      ?= $(or $(wildcard $(TOP_FINAL_DEF)),build/tcu/place.def)
endif
CHECK_PART_LEF ?= $(firstword $(wildcard build/tcu_part/final/tcu_part.lef build/tcu_part/tcu_part.lef \
                                         build/flow_top/tcu_part.lef))

CHECK_LIBERTY = $(foreach vt,LVT RVT SLVT, \
    $(CHECK_PDK)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(CHECK_PDK)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(CHECK_PDK)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(CHECK_PDK)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(CHECK_PDK)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
CHECK_CELL_LEFS = $(foreach vt,R L SL,$(CHECK_PDK)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_CELLS     = $(CHECK_DIR)/cells/cells.v
CHECK_MODELS    = $(CHECK_CELLS) tests/cases/clock_gate_cells.v rtl/models/fakeregfile_64x64.v \
                  rtl/models/fakeregfile_128x64.v

# ----------------------------------------------------------------------------
# Cell models and placed netlists
# ----------------------------------------------------------------------------
$(CHECK_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --liberty $(CHECK_LIBERTY) --lef $(CHECK_CELL_LEFS) -o $@

check-netlists: $(CHECK_CELLS) $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)

$(CHECK_DIR)/tcu_part/place.v: build/tcu_part/place.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_LEFS= NETLIST_OUT=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -5 $(@D)/netlist.log; rm -f $@; exit 1; }

$(CHECK_DIR)/tcu/place.v: build/tcu/place.def $(CHECK_PART_LEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@test -n "$(CHECK_PART_LEF)" || { echo "checks: no partition LEF for the top's DEF"; exit 1; }
	NETLIST_DEF=$< NETLIST_LEFS=$(CHECK_PART_LEF) NETLIST_OUT=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl \
	    > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
CHECK_SCAN = python3 scripts/check_scan.py --cells $(CHECK_MODELS) --bench tests/cases/scan_shift_tb.sv \
             --threads $(CHECK_THREADS)

check-scan: check-scan-part check-scan-top

check-scan-part: $(CHECK_CELLS) $(CHECK_PART_NETLIST)
	$(CHECK_SCAN) --top tcu_part --netlist $(CHECK_PART_NETLIST) --out $(CHECK_DIR)/scan/tcu_part

check-scan-top: $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)
	$(CHECK_SCAN) --top tcu --netlist $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) --out $(CHECK_DIR)/scan/tcu

# A partition netlist with the scan input of one flop left open
check-scan-fault: $(CHECK_CELLS) $(CHECK_PART_NETLIST)
	@mkdir -p $(CHECK_DIR)/scan
	@$(CHECK_SCAN) --top tcu_part --netlist $(CHECK_PART_NETLIST) --out $(CHECK_DIR)/scan/cut --cut-link 1000 \
	    > $(CHECK_DIR)/scan/cut.log 2>&1 && status=0 || status=$$?; cat $(CHECK_DIR)/scan/cut.log; \
	    [ $$status -ne 0 ] && grep -q "broken" $(CHECK_DIR)/scan/cut.log \
	    || { echo "check-scan-fault: the open scan input was not found"; exit 1; }

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
check-slvt: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	python3 scripts/check_slvt.py --part $(CHECK_PART_NETLIST) --top $(CHECK_TOP_NETLIST)

# The same netlists against a limit below their share
check-slvt-fault: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_slvt.py --part $(CHECK_PART_NETLIST) --top $(CHECK_TOP_NETLIST) --limit 1 \
	    > $(CHECK_DIR)/slvt_fault.log 2>&1 && status=0 || status=$$?; cat $(CHECK_DIR)/slvt_fault.log; \
	    [ $$status -ne 0 ] && grep -q "SLVT share over" $(CHECK_DIR)/slvt_fault.log \
	    || { echo "check-slvt-fault: a share over the limit was not found"; exit 1; }

# ----------------------------------------------------------------------------
# Floorplans
# ----------------------------------------------------------------------------
check-top-floorplan:
	@mkdir -p $(CHECK_DIR)
	@test -f "$(CHECK_TOP_DEF)" || { echo "check-top-floorplan: $(CHECK_TOP_DEF) is missing"; exit 1; }
	@test -n "$(CHECK_PART_LEF)" || { echo "checks: no partition LEF for the top's DEF"; exit 1; }
	@TOP_DEF=$(CHECK_TOP_DEF) TOP_PART_LEF=$(CHECK_PART_LEF) $(CHECK_OPENROAD) scripts/check_top_floorplan.tcl \
	    > $(CHECK_DIR)/top_floorplan.log 2>&1 && status=0 || status=$$?; grep -E "^(FAIL|check_top_floorplan)" \
	    $(CHECK_DIR)/top_floorplan.log || true; [ $$status -eq 0 ] && grep -q "^check_top_floorplan: .* 0 failed" \
	    $(CHECK_DIR)/top_floorplan.log || { tail -3 $(CHECK_DIR)/top_floorplan.log; exit 1; }

# Partition utilization, which is defined on the final layout only
check-part-utilization:
	@mkdir -p $(CHECK_DIR)
	@test -f $(PART_FINAL_DEF) || { echo "check-part-utilization: $(PART_FINAL_DEF) is missing"; exit 1; }
	@PLACED_DEF=$(PART_FINAL_DEF) FINAL_LAYOUT=1 $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
	    > $(CHECK_DIR)/part_floorplan.log 2>&1 && status=0 || status=$$?; grep -E "^(FAIL|check_floorplan)" \
	    $(CHECK_DIR)/part_floorplan.log || true; [ $$status -eq 0 ] && grep -q "^check_floorplan: .* 0 failed" \
	    $(CHECK_DIR)/part_floorplan.log || { tail -3 $(CHECK_DIR)/part_floorplan.log; exit 1; }

# A copy of the top's DEF with u_part1 unmirrored and moved 2 um east
check-top-floorplan-fault:
	@mkdir -p $(CHECK_DIR)
	@awk '$$2 == "u_part1" && $$3 == "tcu_part" {$$7 += 2000; $$10 = "N"; found = 1} {print} END {exit !found}' \
	    $(CHECK_TOP_DEF) > $(CHECK_DIR)/top_fault.def \
	    || { echo "check-top-floorplan-fault: u_part1 not found in $(CHECK_TOP_DEF)"; exit 1; }
	@TOP_DEF=$(CHECK_DIR)/top_fault.def TOP_PART_LEF=$(CHECK_PART_LEF) $(CHECK_OPENROAD) \
	    scripts/check_top_floorplan.tcl > $(CHECK_DIR)/top_fault.log 2>&1 && status=0 || status=$$?; \
	    grep -E "^(FAIL|check_top_floorplan)" $(CHECK_DIR)/top_fault.log || true; \
	    [ $$status -ne 0 ] && grep -q "^FAIL vertical channel" $(CHECK_DIR)/top_fault.log \
	    || { echo "check-top-floorplan-fault: the moved partition was not found"; exit 1; }

# The partition's power grid stage, which holds no standard cells yet
check-part-utilization-fault:
	@mkdir -p $(CHECK_DIR)
	@PLACED_DEF=build/tcu_part/pdn.def FINAL_LAYOUT=1 $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
	    > $(CHECK_DIR)/part_fault.log 2>&1 && status=0 || status=$$?; \
	    grep -E "^(FAIL final|check_floorplan)" $(CHECK_DIR)/part_fault.log || true; \
	    [ $$status -ne 0 ] && grep -q "^FAIL final utilization" $(CHECK_DIR)/part_fault.log \
	    || { echo "check-part-utilization-fault: the low utilization was not found"; exit 1; }

# ----------------------------------------------------------------------------
# All own checks, and each one on its bad input
# ----------------------------------------------------------------------------
own-checks: check-scan check-reset-x check-slvt check-top-floorplan check-part-utilization

own-checks-faults: check-scan-fault check-reset-x-fault check-slvt-fault check-top-floorplan-fault \
                   check-part-utilization-fault
