# Project's own sign-off scripts

CHECKS_BUILD := $(BUILD)/checks
CHECK_THREADS ?= 4
# Stage eco is each level's final layout after its post-route repair stage (as REPAIR_FOLDER in
# scripts/checks/check_common.py).
CHECK_STAGES := eco 6_final 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_place
CHECK_FINAL_STAGE := eco
check_repair_rru_link := eco
check_repair_rru_top := eco
check_odb = $(BUILD)/flow/$(1)/$(if $(filter eco,$(2)),$(check_repair_$(1))/results/6_final,results/$(2)).odb

# Latest stage that both levels have reached; CHECK_STAGE=3_place picks one
CHECK_STAGE ?= $(firstword $(foreach stage,$(CHECK_STAGES),\
  $(if $(and $(wildcard $(call check_odb,rru_link,$(stage))),$(wildcard $(call check_odb,rru_top,$(stage)))),$(stage))))
check_need_stage = test -n "$(CHECK_STAGE)" || { echo "checks: no database of both levels under $(BUILD)/flow"; exit 1; }

.PHONY: reset-sim check-vt-hold check-ir check-flat-timing check-final-floorplan project-checks

reset-sim:
	python3 scripts/reset_sim/reset_sim.py --out $(CHECKS_BUILD)/reset_sim

check-vt-hold:
	@$(check_need_stage)
	openroad -python -no_init -no_splash -exit scripts/checks/vt_hold.py \
	  rru_link=$(call check_odb,rru_link,$(CHECK_STAGE)) rru_top=$(call check_odb,rru_top,$(CHECK_STAGE))

# IR_BUILD takes another build root of this revision's flow, such as a clean clone's, with CHECK_STAGE given
IR_BUILD ?= $(BUILD)
IR_OUT ?= $(CHECKS_BUILD)/ir
check-ir:
	@$(check_need_stage)
	python3 scripts/checks/ir_scaled.py --stage $(CHECK_STAGE) --build $(IR_BUILD) --threads $(CHECK_THREADS) \
	  --out $(IR_OUT)

# Flat timing refuses an unrouted stage with "no routed database".
check-flat-timing:
	python3 scripts/checks/flat_timing.py --stage $(or $(CHECK_STAGE),none) --threads $(CHECK_THREADS) \
	  --out $(CHECKS_BUILD)/flat_timing

# Utilization, channels, pin sides and macro orientation of the final layouts, by the floorplan check
check-final-floorplan:
	@for level in rru_link rru_top; do \
	  test -f $(call check_odb,$$level,$(CHECK_FINAL_STAGE)) \
	    || { echo "checks: no final database of $$level"; exit 1; }; \
	done
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py rru_link \
	  --odb $(call check_odb,rru_link,$(CHECK_FINAL_STAGE)) --flow flow --final
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py rru_top \
	  --odb $(call check_odb,rru_top,$(CHECK_FINAL_STAGE)) --flow flow --final

# Every script, each run to its end, failing at the end if any failed
project-checks:
	@failed=""; \
	for target in reset-sim check-vt-hold check-ir check-flat-timing check-final-floorplan; do \
	  echo "checks: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"
