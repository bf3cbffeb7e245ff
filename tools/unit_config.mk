# Unit bench of the configuration registers, the handshake and the resets
#
#   make -f tools/unit_config.mk unit-config [SEEDS="2 3 4 5"] [OPERATIONS=3000]
#
#   unit-config-rtl      RTL synchronizers, four-state, from unknown registers
#   unit-config-arrival  synchronizers whose inputs arrive up to one core period late, one run per seed
#   unit-config-start    random start state of every unit register, one run per seed
#   unit-config-lint     lint of the five units

UNIT_BUILD ?= build/unit
SEEDS ?= 2 3 4 5
OPERATIONS ?= 3000
CONFIG_BUILD := $(UNIT_BUILD)/config

CONFIG_UNITS := rtl/ilr_pkg.sv tb/cells/ICGx1_ASAP7_75t_L.sv rtl/ilr_icg.sv rtl/ilr_rst.sv rtl/ilr_ahb.sv rtl/ilr_cdc.sv
CONFIG_BENCH := tests/unit/ilr_config_tb.sv
CONFIG_SIM := poppy sim --top ilr_config_tb --threads 1
RANDOM_START := $(foreach unit,ilr_ahb ilr_cdc ilr_rst ilr_sync ICGx1_ASAP7_75t_L,--two-state-module $(unit))

# Run one bench (name, then command); it passes when the simulator exits 0
# and the log says PASS.
CONFIG_RUN = run() { \
	    name=$$1; shift; \
	    if "$$@" > $(CONFIG_BUILD)/$$name.log 2>&1 && grep -q 'unit config: PASS' $(CONFIG_BUILD)/$$name.log; then \
	        echo "PASS  config $$name"; \
	    else \
	        echo "FAIL  config $$name, see $(CONFIG_BUILD)/$$name.log"; return 1; \
	    fi; \
	}

.PHONY: unit-config unit-config-rtl unit-config-arrival unit-config-start unit-config-lint

unit-config: unit-config-lint unit-config-rtl unit-config-arrival unit-config-start

unit-config-rtl:
	@mkdir -p $(CONFIG_BUILD)
	@$(CONFIG_RUN); run rtl $(CONFIG_SIM) --seed 1 $(CONFIG_UNITS) rtl/ilr_sync.sv $(CONFIG_BENCH) \
	    +seed=1 +operations=$(OPERATIONS)

unit-config-arrival:
	@mkdir -p $(CONFIG_BUILD)
	@$(CONFIG_RUN); failed=0; \
	for seed in $(SEEDS); do \
	    run arrival_$$seed $(CONFIG_SIM) --seed $$seed $(CONFIG_UNITS) tests/unit/ilr_sync_model.sv $(CONFIG_BENCH) \
	        +seed=$$seed +sync_model +operations=$(OPERATIONS) || failed=1; \
	done; \
	exit $$failed

unit-config-start:
	@mkdir -p $(CONFIG_BUILD)
	@$(CONFIG_RUN); failed=0; \
	for seed in $(SEEDS); do \
	    run start_$$seed $(CONFIG_SIM) --seed $$seed --two-state=random:$$seed $(RANDOM_START) \
	        $(CONFIG_UNITS) rtl/ilr_sync.sv $(CONFIG_BENCH) +seed=$$seed +operations=$(OPERATIONS) || failed=1; \
	done; \
	exit $$failed

# The package holds constants for every unit. The AHB slave ignores HADDR[1:0]
# and HTRANS[0] by design (word registers, no bursts).
CONFIG_LINT := verilator --lint-only -Wall -Wno-UNUSEDPARAM $(CONFIG_UNITS) rtl/ilr_sync.sv

unit-config-lint:
	@$(CONFIG_LINT) --top-module ilr_ahb -Wno-UNUSEDSIGNAL
	@$(CONFIG_LINT) --top-module ilr_cdc
	@$(CONFIG_LINT) --top-module ilr_rst
	@$(CONFIG_LINT) --top-module ilr_sync
	@$(CONFIG_LINT) --top-module ilr_icg
	@echo "PASS  config lint"
