ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit/polar
PYTHON  ?= python3
RTL     := $(ROOT)/rtl/pucch_pkg.sv $(ROOT)/rtl/common/ram_64x256.sv $(ROOT)/rtl/common/regfile_128x64.sv \
           $(ROOT)/rtl/models/fakeram7_64x256.sv $(ROOT)/rtl/models/fakeregfile_128x64.sv \
           $(sort $(wildcard $(ROOT)/rtl/polar/*.sv))
BENCH   := $(BUILD)/obj/Vtb_polar_decoder
RUNS    := $(sort $(dir $(wildcard $(ROOT)/tests/cases/*/job*_b*_cb.txt)))
CHECK   := grep -q "^BENCH PASS"

.PHONY: all lint cases random stalls selftest clean

all: lint cases random stalls selftest

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module polar_decoder $(RTL)

$(BENCH): $(RTL) tb_polar_decoder.sv
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-INITIALDLY \
	  --x-assign unique --x-initial unique --top-module tb_polar_decoder -Mdir $(BUILD)/obj \
	  $(RTL) tb_polar_decoder.sv

$(BUILD)/cases.txt: make_vectors.py $(wildcard $(ROOT)/tests/cases/*/job*_b*)
	mkdir -p $(BUILD)
	$(PYTHON) make_vectors.py $@ --cases $(RUNS)

$(BUILD)/random.txt: make_vectors.py $(ROOT)/model/scl.py
	mkdir -p $(BUILD)
	$(PYTHON) make_vectors.py $@ --random 60 --seed 1

$(BUILD)/corrupt.txt: make_vectors.py $(ROOT)/model/scl.py
	mkdir -p $(BUILD)
	$(PYTHON) make_vectors.py $@ --random 2 --seed 2 --corrupt

# Block dumps of the model's test runs.
cases: $(BENCH) $(BUILD)/cases.txt
	$(BENCH) +vectors=$(BUILD)/cases.txt +verilator+rand+reset+2 | tee $(BUILD)/cases.log | tail -3
	$(CHECK) $(BUILD)/cases.log

# Random frames from the model's decoder, N = 32 to 1,024, with and without parity-check bits.
random: $(BENCH) $(BUILD)/random.txt
	$(BENCH) +vectors=$(BUILD)/random.txt +verilator+rand+reset+2 | tee $(BUILD)/random.log | tail -3
	$(CHECK) $(BUILD)/random.log

# The unit clock gated off in 30% of the cycles.
stalls: $(BENCH) $(BUILD)/cases.txt
	$(BENCH) +vectors=$(BUILD)/cases.txt +stall=30 +verilator+rand+reset+2 | tee $(BUILD)/stalls.log | tail -3
	$(CHECK) $(BUILD)/stalls.log

# One expected metric is flipped, and the bench must report it.
selftest: $(BENCH) $(BUILD)/corrupt.txt
	$(BENCH) +vectors=$(BUILD)/corrupt.txt +verilator+rand+reset+2 | tee $(BUILD)/selftest.log | tail -3
	grep -q "^BENCH FAIL" $(BUILD)/selftest.log

clean:
	rm -rf $(BUILD)
