# ============================================================================
# bench.mk  Release 1.4 benches on RTL and netlists (included by eco/eco.mk)
# ============================================================================

# Netlists run in Verilator on functional cell models that Yosys writes from
# the kit's Liberty, with hand models of the clock gate and the SRAM.

ECO_TESTS     := $(abspath $(BUILD))/eco/tests
ECO_THREADS   ?= 4
ECO_TIMEOUT   ?= 1800
ECO_RUNS      ?= 1 2 3 4 5
ECO_MODELS    := $(ECO_TESTS)/models/models.v
ECO_CELLS     := $(ECO_TESTS)/models/cells.v
ECO_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS      := $(foreach kind,AO OA INVBUF SEQ SIMPLE,$(foreach vt,LVT RVT SLVT, \
                   $(firstword $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_2*.lib*))))
ECO_SRAM_KIT  := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

ECO_RTL_13    := $(addprefix $(PME_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PME_ROOT)/design.json'))['files']))"))
ECO_RTL_14    := $(patsubst $(PME_ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(ECO_RTL_13))
ECO_NET_13    := $(RESULTS)/6_final.v
ECO_SYN_14    := $(ECO_RESULTS)/1_2_yosys.v
ECO_NET_14    := $(ECO_RESULTS)/6_final.v
ECO_TB_14     := $(ECO_SOURCE)/tb/pme_tb.sv
ECO_UNIT_RTL  ?= $(ECO_SOURCE)/rtl

comma := ,
space := $(empty) $(empty)
eco_files = $(subst $(space),$(comma),$(strip $(1)))

ECO_BENCH_PY = python3 $(PME_ROOT)/eco/bench.py --root $(PME_ROOT) --out $(ECO_TESTS) \
  --models $(ECO_MODELS) --cells $(ECO_CELLS) --threads $(ECO_THREADS) --timeout $(ECO_TIMEOUT) \
  --bench eco=$(ECO_TB_14) --bench locked=$(PME_ROOT)/tb/pme_tb.sv

.PHONY: eco-unit eco-test-runs eco-locked-bench eco-bench eco-models eco-patched

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# eco-source runs again when a patch or a released source is newer than the
# copy, or when the copy is gone.
ECO_STAMP := $(ECO_TESTS)/source.stamp

$(ECO_STAMP): $(ECO_PATCHES) $(wildcard $(PME_ROOT)/rtl/*.sv) $(PME_ROOT)/tb/pme_tb.sv \
              $(wildcard $(PME_ROOT)/tests/unit/*) $(if $(wildcard $(ECO_TB_14)),,FORCE)
	$(MAKE) --no-print-directory eco-source
	@mkdir -p $(@D)
	touch $@

eco-patched: $(ECO_STAMP)

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# Yosys writes a functional model of every cell of the kit's Liberty. It has
# no model of the clock gate, whose Liberty function is a state table.
$(ECO_CELLS): $(ECO_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) \
	  write_verilog -noattr $@.tmp"
	@! grep -q '^module ICG' $@.tmp || { echo "$@: Yosys modelled a clock gate, drop the hand model"; exit 1; }
	mv $@.tmp $@

# The clock gate is a latch open while CLK is low, of ENA | SE. The kit's SRAM
# model ORs each write into the old word, so the copy writes the word.
$(ECO_MODELS): $(ECO_SRAM_KIT) $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib)
	@mkdir -p $(@D)
	{ for cell in $$(sed -n 's/^\s*cell (\(ICG[A-Za-z0-9_]*\)).*/\1/p' $(filter %.lib,$^) | sort -u); do \
	    printf '%s\n' "module $$cell(output wire GCLK, input wire CLK, input wire ENA, input wire SE);" \
	      "  logic enable_latch;" "  always_latch if (!CLK) enable_latch = ENA | SE;" \
	      "  assign GCLK = CLK & enable_latch;" "endmodule" ""; \
	  done; \
	  sed -e '/^\s*specify\b/,/^\s*endspecify\b/d' \
	      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $<; } > $@.tmp
	grep -q '^module ICGx1_ASAP7_75t_L' $@.tmp
	grep -q '^module fakeram_256x64' $@.tmp
	@! grep -q '| (mem\[addr_in\])' $@.tmp || { echo "$@: the SRAM write is still an OR"; exit 1; }
	mv $@.tmp $@

eco-models: $(ECO_MODELS) $(ECO_CELLS)

# ----------------------------------------------------------------------------
# Unit bench of the control port
# ----------------------------------------------------------------------------

eco-unit: $(ECO_STAMP)
	rm -rf $(ECO_TESTS)/unit/axi
	mkdir -p $(ECO_TESTS)/unit
	cd $(ECO_SOURCE) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(ECO_THREADS) \
	  --top-module pme_axi_tb -Mdir $(ECO_TESTS)/unit/axi tests/unit/pme_axi_tb.sv \
	  $(addprefix $(ECO_UNIT_RTL)/,pme_axi.sv pme_control.sv pme_reset_sync.sv) \
	  > $(ECO_TESTS)/unit/axi.build.log 2>&1 || { tail -20 $(ECO_TESTS)/unit/axi.build.log; exit 1; }
	$(ECO_TESTS)/unit/axi/Vpme_axi_tb > $(ECO_TESTS)/unit/axi.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|INFO (CORE_RESET|Core reset|AXI reset clears|DONE alone|core reset))' \
	  $(ECO_TESTS)/unit/axi.log; tail -3 $(ECO_TESTS)/unit/axi.log; test $$status -eq 0
	grep -q '^PASS' $(ECO_TESTS)/unit/axi.log

# ----------------------------------------------------------------------------
# Runs of +test=core_reset_irq
# ----------------------------------------------------------------------------

ECO_RUN_SPECS := \
  --run "1|release 1.3 RTL|rtl13|$(call eco_files,$(ECO_RTL_13))|FAIL" \
  --run "2|release 1.3 final netlist|net13|$(ECO_NET_13)|FAIL" \
  --run "3|patched RTL|rtl14|$(call eco_files,$(ECO_RTL_14))|PASS" \
  --run "4|patched RTL, synthesized netlist|syn14|$(ECO_SYN_14)|PASS" \
  --run "5|ECO final netlist|net14|$(ECO_NET_14)|PASS"

eco-test-runs: $(ECO_STAMP) $(ECO_MODELS) $(ECO_CELLS)
	$(ECO_BENCH_PY) runs $(ECO_RUN_SPECS) --only "$(ECO_RUNS)" \
	  --table $(ECO_TESTS)/core_reset_irq_runs.txt

# ----------------------------------------------------------------------------
# Locked bench
# ----------------------------------------------------------------------------

# It fails only when a run does not finish or a difference from release 1.3's
# RTL is not one that the change explains (bit 1 read back, done_irq raised
# by CORE_RESET_SEEN after the bench wrote bit 1). The explained differences
# are listed in the report.
ECO_LOCKED_DESIGNS := rtl13=$(call eco_files,$(ECO_RTL_13)) rtl14=$(call eco_files,$(ECO_RTL_14)) \
  $(if $(wildcard $(ECO_NET_14)),net14=$(ECO_NET_14)) \
  $(if $(filter 1,$(ECO_LOCKED_BASE_NETLIST)),net13=$(ECO_NET_13))

eco-locked-bench: $(ECO_STAMP) $(ECO_MODELS) $(ECO_CELLS)
	$(if $(wildcard $(ECO_NET_14)),,@echo "eco-locked-bench: no ECO final netlist at $(ECO_NET_14), run on the patched RTL only")
	$(ECO_BENCH_PY) locked $(addprefix --design ,$(ECO_LOCKED_DESIGNS)) \
	  --table $(ECO_TESTS)/locked_bench.txt

# ----------------------------------------------------------------------------
# Release 1.4 bench, every test
# ----------------------------------------------------------------------------

ECO_BENCH_DESIGNS ?= rtl14=$(call eco_files,$(ECO_RTL_14))

eco-bench: $(ECO_STAMP) $(ECO_MODELS) $(ECO_CELLS)
	$(ECO_BENCH_PY) suite $(addprefix --design ,$(ECO_BENCH_DESIGNS)) \
	  --table $(ECO_TESTS)/eco_bench.txt
