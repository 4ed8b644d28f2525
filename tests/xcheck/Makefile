# Four-state reset check of dcn_top in Icarus

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT := $(abspath ../..)
FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= rtl
MEMORIES := $(wildcard $(ROOT)/models/*.sv)

# Mode settings
ifeq ($(NETLIST),rtl)
BUILD := $(ROOT)/build/bench/xcheck
DESIGN := the RTL
RTL := $(ROOT)/rtl/dcn_pkg.sv $(filter-out $(ROOT)/rtl/dcn_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv)) $(MEMORIES)
else ifeq ($(NETLIST),final)
BUILD := $(ROOT)/build/bench/xcheck_final
TOP_NETLIST ?= build/flow/dcn_top/6_final.v
SLICE_NETLIST ?= build/flow/dcn_slice/6_final.v
override TOP_NETLIST := $(abspath $(if $(filter /%,$(TOP_NETLIST)),$(TOP_NETLIST),$(ROOT)/$(TOP_NETLIST)))
override SLICE_NETLIST := $(abspath $(if $(filter /%,$(SLICE_NETLIST)),$(SLICE_NETLIST),$(ROOT)/$(SLICE_NETLIST)))
DESIGN := $(TOP_NETLIST) with $(SLICE_NETLIST)
CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
  SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
else
$(error NETLIST must be rtl or final)
endif

.PHONY: check clean FORCE

# Simulate, and fail on anything but a pass
check: $(BUILD)/xcheck.vvp
	@echo "xcheck: simulating $(DESIGN)"
	@cd $(BUILD) && { vvp -n xcheck.vvp || true; } | tee xcheck.log
	@grep -q "^XCHECK PASS" $(BUILD)/xcheck.log || { grep -q "^XCHECK FAIL" $(BUILD)/xcheck.log || echo "XCHECK FAIL"; exit 1; }

ifeq ($(NETLIST),rtl)
$(BUILD)/dcn_top_rtl.v: $(RTL)
	@mkdir -p $(BUILD)
	@echo "xcheck: converting the RTL with yosys"
	yosys -q -l $(BUILD)/yosys.log -p "read_slang $(RTL); hierarchy -top dcn_top; proc; write_verilog -noattr $@"

$(BUILD)/xcheck.vvp: $(BUILD)/dcn_top_rtl.v xcheck_tb.v
	@echo "xcheck: compiling with iverilog"
	iverilog -g2005 -o $@ -s xcheck_tb xcheck_tb.v $(BUILD)/dcn_top_rtl.v
else
$(TOP_NETLIST) $(SLICE_NETLIST) $(CELL_MODELS):
	@echo "xcheck: $@ is missing"
	@echo "XCHECK FAIL"
	@exit 1

# Derive the LVT and SLVT cell models
# The platform ships Verilog models of the RVT cells only. The three threshold voltages share every cell's
# function, so each other variant is the RVT model under the variant's cell names.
$(BUILD)/cells_%.v: $(CELL_MODELS)
	@mkdir -p $(BUILD)
	@echo "xcheck: deriving the $* cell models"
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODELS) > $@

# Record the netlists compiled, so that a run on other netlists compiles again
$(BUILD)/netlists.txt: FORCE
	@mkdir -p $(BUILD)
	@echo "$(TOP_NETLIST) $(SLICE_NETLIST)" | cmp -s - $@ || echo "$(TOP_NETLIST) $(SLICE_NETLIST)" > $@

# Compile the netlists with every cell model and the SRAM models
# Physical-only cells have no model here, so any left in a netlist stops the elaboration.
SOURCES := xcheck_tb.v $(MEMORIES) $(CELL_MODELS) $(BUILD)/cells_L.v $(BUILD)/cells_SL.v $(SLICE_NETLIST) $(TOP_NETLIST)
$(BUILD)/xcheck.vvp: $(SOURCES) $(BUILD)/netlists.txt
	@echo "xcheck: compiling the netlists with iverilog"
	@iverilog -g2012 -DNETLIST -o $@ -s xcheck_tb $(SOURCES) > $(BUILD)/iverilog.log 2>&1 || { \
	  grep -o "Unknown module type: [^ ]*" $(BUILD)/iverilog.log | sort -u | sed 's/^Unknown module type:/xcheck: no model for cell/'; \
	  grep -v "sorry: ifnone" $(BUILD)/iverilog.log | tail -20; \
	  rm -f $@; \
	  echo "XCHECK FAIL"; \
	  exit 1; }
endif

clean:
	rm -rf $(BUILD)
