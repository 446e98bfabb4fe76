# ----------------------------------------------------------------------------
# dft.mk   Fault simulation and test pattern generation
# ----------------------------------------------------------------------------

DFT_BUILD   := $(BUILD)/dft
DFT_ATPG    := $(DFT_BUILD)/atpg
DFT_SOURCES := $(wildcard dft/atpg/*.cpp)
DFT_HEADERS := $(wildcard dft/atpg/*.h)
DFT_CASES   := tests/cases/dft
DFT_CXX     ?= g++
DFT_FLAGS   := -O2 -std=c++17 -Wall
DFT_LIBS    := -lcadical -lpthread

# Thread count and seed fix the pattern sets
DFT_THREADS ?= 8
DFT_SEED    ?= 1
DFT_CONFLICTS ?= 2000
DFT_RANDOM_BATCHES ?= 16

# Netlist and output folder of a production run
NETLIST ?= $(BUILD)/checks_3_0/scan/tcon_top.v
OUT     ?= $(DFT_BUILD)/patterns

.PHONY: dft-build dft-tests dft-atpg dft-verify dft-test-small dft-test-unknown-cell dft-test-flipped-bit

dft-build: $(DFT_ATPG)

$(DFT_ATPG): $(DFT_SOURCES) $(DFT_HEADERS)
	@mkdir -p $(DFT_BUILD)
	@test -f /usr/include/cadical.hpp || { echo "dft-build: FAIL no cadical.hpp (package libcadical-dev)"; exit 1; }
	$(DFT_CXX) $(DFT_FLAGS) -Idft/atpg $(DFT_SOURCES) $(DFT_LIBS) -o $@

# ----------------------------------------------------------------------------
# Production run and pattern check
# ----------------------------------------------------------------------------

dft-atpg: $(DFT_ATPG)
	@test -f $(NETLIST) || { echo "dft-atpg: FAIL no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(OUT)
	$(DFT_ATPG) --netlist $(NETLIST) --out $(OUT) --threads $(DFT_THREADS) --seed $(DFT_SEED) \
	  --conflicts $(DFT_CONFLICTS) --random-batches $(DFT_RANDOM_BATCHES) 2> $(OUT)/atpg.log
	$(DFT_ATPG) --netlist $(NETLIST) --verify $(OUT)/stuck.patterns
	$(DFT_ATPG) --netlist $(NETLIST) --verify $(OUT)/transition.patterns
	@sed -n '/^model /,/^$$/p' $(OUT)/coverage.txt

dft-verify: $(DFT_ATPG)
	$(DFT_ATPG) --netlist $(NETLIST) --verify $(PATTERNS)

# ----------------------------------------------------------------------------
# Tests on small cases
# ----------------------------------------------------------------------------

DFT_SMALL       := $(DFT_BUILD)/small
DFT_SMALL_FLAGS := --scan-in si --scan-out so --chains 1 --clocks core_clk --constants test_mode=1 --threads 2

dft-tests: dft-test-small dft-test-unknown-cell dft-test-flipped-bit
	@echo "dft-tests: PASS"

dft-test-small: $(DFT_ATPG)
	@mkdir -p $(DFT_SMALL)
	$(DFT_ATPG) --netlist $(DFT_CASES)/small.v --out $(DFT_SMALL) $(DFT_SMALL_FLAGS) 2> $(DFT_SMALL)/atpg.log
	$(DFT_ATPG) --netlist $(DFT_CASES)/small.v --verify $(DFT_SMALL)/stuck.patterns $(DFT_SMALL_FLAGS)
	$(DFT_ATPG) --netlist $(DFT_CASES)/small.v --verify $(DFT_SMALL)/transition.patterns $(DFT_SMALL_FLAGS)
	@grep -E '^(stuck-at|transition) +collapsed' $(DFT_SMALL)/coverage.txt | awk '{print $$1, $$3, $$4, $$5, $$6, $$7}' > $(DFT_SMALL)/classes.txt
	@sort -t, -k1,3 $(DFT_SMALL)/untestable.csv | grep -v '^model' | cut -d, -f1-4 > $(DFT_SMALL)/untestable.txt
	@grep -v "^#" $(DFT_CASES)/small.classes | diff - $(DFT_SMALL)/classes.txt && grep -v "^#" $(DFT_CASES)/small.untestable | diff - $(DFT_SMALL)/untestable.txt \
	  && echo "dft-test-small: PASS" || { echo "dft-test-small: FAIL classes differ from $(DFT_CASES)"; exit 1; }

# The program must stop, naming the cell it has no model for
dft-test-unknown-cell: $(DFT_ATPG)
	@mkdir -p $(DFT_BUILD)/unknown_cell
	@if $(DFT_ATPG) --netlist $(DFT_CASES)/unknown_cell.v --out $(DFT_BUILD)/unknown_cell $(DFT_SMALL_FLAGS) \
	  2> $(DFT_BUILD)/unknown_cell/atpg.log; then \
	  echo "dft-test-unknown-cell: FAIL the program accepted an unknown cell"; exit 1; fi
	@grep -q 'sg13g2_fancy_and2_1' $(DFT_BUILD)/unknown_cell/atpg.log \
	  && echo "dft-test-unknown-cell: PASS $$(grep -m1 error $(DFT_BUILD)/unknown_cell/atpg.log)" \
	  || { echo "dft-test-unknown-cell: FAIL the message does not name the cell"; exit 1; }

# Verification must reject a pattern file with one expected bit flipped
dft-test-flipped-bit: dft-test-small
	awk -f $(DFT_CASES)/flip_bit.awk $(DFT_SMALL)/stuck.patterns > $(DFT_SMALL)/flipped.patterns
	@! cmp -s $(DFT_SMALL)/stuck.patterns $(DFT_SMALL)/flipped.patterns || { echo "dft-test-flipped-bit: FAIL nothing flipped"; exit 1; }
	@if $(DFT_ATPG) --netlist $(DFT_CASES)/small.v --verify $(DFT_SMALL)/flipped.patterns $(DFT_SMALL_FLAGS) \
	  2> $(DFT_SMALL)/flipped.log; then \
	  echo "dft-test-flipped-bit: FAIL verification passed a flipped bit"; exit 1; fi
	@grep -q 'verify: FAIL 1 mismatches' $(DFT_SMALL)/flipped.log \
	  && echo "dft-test-flipped-bit: PASS $$(grep -m1 'expected' $(DFT_SMALL)/flipped.log)" \
	  || { echo "dft-test-flipped-bit: FAIL expected exactly one mismatch"; cat $(DFT_SMALL)/flipped.log; exit 1; }
