# Solver unit bench. Everything it builds goes under BUILD, outside the
# repository. `make` runs the float units against the model's vectors, the
# solver on every case in tests/cases and on random Gram sets.

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BENCH := $(REPO)/tests/unit/solver
BUILD ?= /var/cache/dpde-build/solver
PYTHON ?= python3
SEED ?= 1
RANDOM_CASES ?= 20
READY ?= 30
CASES ?= workload single zero fullscale partial

RTL := $(addprefix $(REPO)/rtl/, dpde_pkg.sv dpde_icg.sv dpde_solver_fmul.sv \
       dpde_solver_fadd.sv dpde_solver_frecip.sv dpde_solver_itof.sv \
       dpde_solver_q12.sv dpde_solver.sv)
VERILATOR := verilator --binary --timing -j 4 -Wno-TIMESCALEMOD

.PHONY: all float cases interrupt random lint clean

all: lint float cases interrupt random

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dpde_solver $(RTL)

$(BUILD)/float/Vtb_solver_float: $(RTL) $(BENCH)/tb_solver_float.sv
	$(VERILATOR) --top-module tb_solver_float -Mdir $(BUILD)/float $^

$(BUILD)/solver/Vtb_solver: $(RTL) $(BENCH)/tb_solver.sv
	$(VERILATOR) --top-module tb_solver -Mdir $(BUILD)/solver $^

$(BUILD)/vectors/mul.hex: $(BENCH)/make_vectors.py $(REPO)/model/dpde_model.py
	$(PYTHON) $(BENCH)/make_vectors.py $(BUILD)/vectors --seed $(SEED) --cases $(RANDOM_CASES)

float: $(BUILD)/float/Vtb_solver_float $(BUILD)/vectors/mul.hex
	$(BUILD)/float/Vtb_solver_float +vectors=$(BUILD)/vectors

# Each case runs after the all-singular one, so that a flag or word left
# behind by the previous solve shows.
cases: $(BUILD)/solver/Vtb_solver
	set -e; for name in $(CASES); do \
	  $(BUILD)/solver/Vtb_solver +case=$(REPO)/tests/cases/$$name \
	    +previous=$(REPO)/tests/cases/zero +ready=$(READY); \
	done

# a core reset during the copy, the factorization and the output of a PA
interrupt: $(BUILD)/solver/Vtb_solver
	set -e; for cycles in 20 1500 4520 20000; do \
	  $(BUILD)/solver/Vtb_solver +case=$(REPO)/tests/cases/single \
	    +interrupt=$$cycles +ready=$(READY); \
	done

random: $(BUILD)/solver/Vtb_solver $(BUILD)/vectors/mul.hex
	set -e; for directory in $(BUILD)/vectors/random*; do \
	  $(BUILD)/solver/Vtb_solver +case=$$directory +ready=$(READY); \
	done

clean:
	rm -rf $(BUILD)/float $(BUILD)/solver $(BUILD)/vectors
