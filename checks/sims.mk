# ============================================================================
# sims.mk
# Four-state reset simulation, scan shift simulation and the fill check
# ============================================================================

BUILD            ?= build
PYTHON           ?= python3
FLOW_HOME        ?= /opt/orfs/flow

SIM_BUILD        ?= $(BUILD)/sims
SCAN_DB          ?= $(BUILD)
SCAN_STAGE       ?= 6_final
TILE_SCAN_STAGE  ?= $(SCAN_STAGE)
SLICE_SCAN_STAGE ?= $(SCAN_STAGE)
SIM_TIMEOUT      ?= 3600

SIM_RTL          := $(wildcard rtl/*.sv)
SRAM_MODEL       := tb/models/fakeram_256x128.sv
CELL_VERILOG     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS      := $(SIM_BUILD)/models/asap7_L.v $(SIM_BUILD)/models/asap7_SL.v

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships its cell models for RVT only, and the netlists use LVT and
# SLVT, so each threshold gets a renamed run-time copy. The UDPs inside are
# guarded by defines, so both copies load together.
#
# Every arc in the kit's models has zero delay, so a flip-flop whose clock
# passes more tree buffers than its launching flip-flop's clock and data
# path took the new data on the same edge: in slice-route-4 scan chain 14
# lost a stage at a hop whose capture clock is six cells deeper. The copies
# give each flip-flop's and latch's output 10 ps after its clock, which
# every clock edge of the zero-delay tree precedes; combinational arcs keep
# zero delay. A copy with other than the kit's 23 flip-flops and latches
# delayed fails.
SEQ_OUTPUT_DELAY := -e 's/buf (QN, int_fwire_IQN);/buf \#(0.01) (QN, int_fwire_IQN);/' \
                    -e 's/buf (Q, int_fwire_IQ);/buf \#(0.01) (Q, int_fwire_IQ);/'
$(SIM_BUILD)/models/asap7_%.v: $(wildcard $(CELL_VERILOG)/asap7sc7p5t_*.v) $(CELL_VERILOG)/empty.v checks/sims.mk
	@mkdir -p $(@D)
	cat $(filter %.v,$^) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(SEQ_OUTPUT_DELAY) > $@.next
	@delayed=$$(grep -c 'buf #(0.01)' $@.next); \
	  if [ "$$delayed" -ne 23 ]; then echo "cell models: $$delayed sequential outputs delayed, expected the 23 flip-flops and latches"; rm -f $@.next; exit 1; fi
	mv $@.next $@

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

FOURSTATE_DIR := $(SIM_BUILD)/fourstate

$(FOURSTATE_DIR)/xcheck.vvp: tb/sbuf_xcheck_tb.sv $(SIM_RTL) $(SRAM_MODEL) $(SIM_BUILD)/models/asap7_L.v
	@mkdir -p $(@D)
	iverilog -g2012 -s sbuf_xcheck_tb -o $@ $^ > $(@D)/compile.log 2>&1 || { cat $(@D)/compile.log; exit 1; }

# The RTL's own assertions must stay silent, and the run without resets must
# fail on unknown outputs.
.PHONY: check-fourstate
check-fourstate: $(FOURSTATE_DIR)/xcheck.vvp
	@timeout $(SIM_TIMEOUT) vvp -n $< > $(FOURSTATE_DIR)/reset.log 2>&1; status=$$?; \
	  grep -E '^(unknown|core cycles|cells sent|ring replies|FOURSTATE|ERROR)' $(FOURSTATE_DIR)/reset.log; \
	  test $$status -eq 0 && grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/reset.log \
	    && ! grep -q '^ERROR' $(FOURSTATE_DIR)/reset.log
	@timeout $(SIM_TIMEOUT) vvp -n $< +no_reset > $(FOURSTATE_DIR)/no_reset.log 2>&1; status=$$?; \
	  if test $$status -ne 0 && grep -q '^FOURSTATE FAIL: .* unknown' $(FOURSTATE_DIR)/no_reset.log; then \
	    echo "without resets: $$(grep '^FOURSTATE FAIL' $(FOURSTATE_DIR)/no_reset.log), as it must"; \
	  else \
	    echo "without resets: no failure on unknown outputs, see $(FOURSTATE_DIR)/no_reset.log"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_DIR      := $(SIM_BUILD)/scan
TILE_NETLIST  := $(SCAN_DIR)/sbuf_tile/$(TILE_SCAN_STAGE).v
SLICE_NETLIST := $(SCAN_DIR)/sbuf_slice/$(SLICE_SCAN_STAGE).v
SCAN_FAULTS   := swap enable
SCAN_SHIFT    := $(PYTHON) checks/scan_shift.py --timeout $(SIM_TIMEOUT) --library $(CELL_MODELS) $(SRAM_MODEL)

# Netlists are written to the build folder only
$(SCAN_DIR)/%.v: $(SCAN_DB)/%.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -exit -no_init -threads 4 checks/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { cat $(@:.v=.log); rm -f $@; exit 1; }

.PHONY: check-scan check-scan-tile check-scan-slice check-scan-faults
check-scan: check-scan-tile check-scan-slice check-scan-faults

check-scan-tile: $(TILE_NETLIST) $(CELL_MODELS)
	$(SCAN_SHIFT) --netlist $(TILE_NETLIST) --work $(SCAN_DIR)/sbuf_tile/$(TILE_SCAN_STAGE).run \
	  --name "sbuf_tile $(TILE_SCAN_STAGE)"

# Chains 27 to 50 run through the tiles, so the tile netlist is linked in.
check-scan-slice: $(SLICE_NETLIST) $(TILE_NETLIST) $(CELL_MODELS)
	$(SCAN_SHIFT) --netlist $(SLICE_NETLIST) --block $(TILE_NETLIST) --ring-chains 26 \
	  --work $(SCAN_DIR)/sbuf_slice/$(SLICE_SCAN_STAGE).run \
	  --name "sbuf_slice $(SLICE_SCAN_STAGE) with sbuf_tile $(TILE_SCAN_STAGE)"

# Each bad input must fail: a swap is seen by the trace, a scan enable tied
# low only by the shift.
check-scan-faults: $(addprefix check-scan-fault-,$(SCAN_FAULTS))

check-scan-fault-%: tests/cases/scan_%.txt $(TILE_NETLIST) $(CELL_MODELS)
	$(SCAN_SHIFT) --netlist $(TILE_NETLIST) --fault $< --expect-failure \
	  --work $(SCAN_DIR)/sbuf_tile/$(TILE_SCAN_STAGE).$*.run --name "sbuf_tile $(TILE_SCAN_STAGE) with $<"

# ----------------------------------------------------------------------------
# Fill counts against bitmaps
# ----------------------------------------------------------------------------

# The slice's bench on the RTL, with tb/sbuf_fill_check.sv bound into the
# slice, once for each run of the design file's bench; then each bad input of
# tests/cases/fill_fault.txt, which must fail on the bank it names. The flags
# follow the sign-off's bench build; the clock gate's cell gets a behavioral
# model of its own.
FILL_DIR     := $(SIM_BUILD)/fill
FILL_SOURCES := tb/models/ICGx2_ASAP7_75t_L.sv $(SIM_RTL) $(SRAM_MODEL) tb/sbuf_tb.sv tb/sbuf_fill_check.sv
FILL_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique

$(FILL_DIR)/obj/fill: $(FILL_SOURCES) checks/sims.mk
	@mkdir -p $(FILL_DIR)
	verilator $(FILL_FLAGS) -j 4 --Mdir $(FILL_DIR)/obj --top-module sbuf_tb -o fill $(FILL_SOURCES) \
	  > $(FILL_DIR)/build.log 2>&1 || { tail -n 40 $(FILL_DIR)/build.log; exit 1; }

.PHONY: check-fill
check-fill: $(FILL_DIR)/obj/fill checks/fill_check.py designs/sbuf_slice.json tests/cases/fill_fault.txt
	$(PYTHON) checks/fill_check.py --binary $(FILL_DIR)/obj/fill --design designs/sbuf_slice.json \
	  --faults tests/cases/fill_fault.txt --work $(FILL_DIR)/runs --timeout 300
