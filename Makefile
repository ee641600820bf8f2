# ============================================================================
# Makefile
# Liard-CSM build, flow and checks
# ============================================================================

THREADS ?= 8
STAGES  := synth floorplan scan pdn gplace place cts grt route eco hold setup_eco finish
export THREADS

.PHONY: gate-sims all kit test bench unit-tests lint flow-ci floorplan-check images signoff handoff handoff-check clean \
        $(foreach s,$(STAGES) abstract signoff,csm_band-$(s) liard_csm-$(s))

all: liard_csm-finish

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
kit:
	@mkdir -p build
	tclsh flow/kit_setup.tcl build/kit

# ----------------------------------------------------------------------------
# Partition stages
# ----------------------------------------------------------------------------
csm_band-synth: kit
	flow/run_stage.sh csm_band synth
csm_band-floorplan: csm_band-synth
	flow/run_stage.sh csm_band floorplan
csm_band-scan: csm_band-floorplan
	flow/run_stage.sh csm_band scan
csm_band-pdn: csm_band-scan
	flow/run_stage.sh csm_band pdn
csm_band-gplace: csm_band-pdn
	flow/run_stage.sh csm_band gplace
csm_band-place: csm_band-gplace
	flow/run_stage.sh csm_band place
csm_band-cts: csm_band-place
	flow/run_stage.sh csm_band cts
csm_band-grt: csm_band-cts
	flow/run_stage.sh csm_band grt
csm_band-route: csm_band-grt
	flow/run_stage.sh csm_band route
csm_band-eco: csm_band-route
	flow/run_stage.sh csm_band eco
csm_band-hold: csm_band-eco
	flow/run_stage.sh csm_band hold
csm_band-setup_eco: csm_band-hold
	flow/run_stage.sh csm_band setup_eco
csm_band-finish: csm_band-setup_eco
	flow/run_stage.sh csm_band finish
csm_band-abstract: csm_band-finish
	flow/run_stage.sh csm_band abstract

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------
liard_csm-synth: kit csm_band-abstract
	flow/run_stage.sh liard_csm synth
liard_csm-floorplan: liard_csm-synth
	flow/run_stage.sh liard_csm floorplan
liard_csm-scan: liard_csm-floorplan
	flow/run_stage.sh liard_csm scan
liard_csm-pdn: liard_csm-scan
	flow/run_stage.sh liard_csm pdn
liard_csm-gplace: liard_csm-pdn
	flow/run_stage.sh liard_csm gplace
liard_csm-place: liard_csm-gplace
	flow/run_stage.sh liard_csm place
liard_csm-cts: liard_csm-place
	flow/run_stage.sh liard_csm cts
liard_csm-grt: liard_csm-cts
	flow/run_stage.sh liard_csm grt
liard_csm-route: liard_csm-grt
	flow/run_stage.sh liard_csm route
liard_csm-eco: liard_csm-route
	flow/run_stage.sh liard_csm eco
liard_csm-hold: liard_csm-eco
	flow/run_stage.sh liard_csm hold
liard_csm-setup_eco: liard_csm-hold
	flow/run_stage.sh liard_csm setup_eco
liard_csm-finish: liard_csm-setup_eco
	flow/run_stage.sh liard_csm finish
liard_csm-abstract: liard_csm-finish
	flow/run_stage.sh liard_csm abstract

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------
# Both levels from the committed sources to GDS, the sign-off command on
# each level, then the project's own checks. The partition's sign-off runs
# beside the top's flow under make -j 2. A level that is not signed off
# leaves its exit status in build/signoff, the rest still runs, and the
# target fails at the end.
signoff: csm_band-signoff liard_csm-signoff
	scripts/project_checks.sh
	@for level in csm_band liard_csm; do echo "signoff: $$level exit status $$(cat build/signoff/$$level.exit)"; done
	@test "$$(cat build/signoff/csm_band.exit build/signoff/liard_csm.exit | tr -d '\n')" = 00

csm_band-signoff: csm_band-finish
	@mkdir -p build/signoff
	signoff run signoff/csm_band.toml  -j $(THREADS) --record --out build/signoff/csm_band;  echo $$? > build/signoff/csm_band.exit

liard_csm-signoff: liard_csm-finish csm_band-signoff
	signoff run signoff/liard_csm.toml -j $(THREADS) --record --out build/signoff/liard_csm; echo $$? > build/signoff/liard_csm.exit

# Views for chip integration, one folder per level: GDS, LEF, netlist,
# SPEF and Liberty per corner, and SDC per mode and corner with every port
# delay resolved (scripts/handoff_sdc.tcl).
handoff: liard_csm-abstract
	THREADS=$(THREADS) scripts/handoff.sh

# The hand-off views read back by OpenROAD, KLayout and OpenSTA, each
# check first seen to fail on a planted fault.
handoff-check: handoff
	THREADS=$(THREADS) scripts/handoff_check.sh --self-test
	THREADS=$(THREADS) scripts/handoff_check.sh

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------
# The partition through global placement, held to its constraints, macros
# and supplies, then to the floorplan and scan targets.
flow-ci: csm_band-gplace
	scripts/check_flow.sh csm_band build/csm_band/5_1_gplace.odb
	scripts/check_floorplan.sh csm_band build/csm_band/5_1_gplace.odb

# Placement pictures of the partition and the top, drawn by KLayout from
# DEF and reduced to 32 colors. The top's shows the partitions' cells.
images: liard_csm-place
	for level in csm_band liard_csm; do \
	  width=800; [ $$level = liard_csm ] && width=1600; \
	  LEVEL=$$level KIT_DIR=build/kit DATABASE=build/$$level/5_place.odb IMAGE=build/$$level/$$level.png WIDTH=$$width \
	    openroad -no_init -no_splash -exit flow/image.tcl > build/$$level/logs/image.log 2>&1 && \
	  convert build/$$level/$$level.png -colors 32 build/$$level/$${level}_placed.png || exit 1; \
	done

# Both placed levels, then each check seen to fail on a planted fault.
floorplan-check: liard_csm-place
	scripts/check_floorplan.sh csm_band build/csm_band/5_place.odb
	scripts/check_floorplan.sh liard_csm build/liard_csm/5_place.odb
	scripts/check_floorplan.sh --self-test csm_band build/csm_band/5_place.odb
	scripts/check_floorplan.sh --self-test liard_csm build/liard_csm/5_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
lint:
	scripts/lint.sh

unit-tests:
	scripts/unit_tests.sh

bench:
	tb/run_bench.sh

test:
	scripts/ci_checks.sh

clean:
	rm -rf build/kit build/csm_band build/liard_csm build/signoff

# ----------------------------------------------------------------------------
# Gate-level checks
# ----------------------------------------------------------------------------
# Scan flush and four-state reset simulation of both final netlists, each
# first seen to fail on a planted fault. make signoff runs the same on
# sign-off's copies of these netlists (scripts/project_checks.sh).
gate-sims: liard_csm-finish
	scripts/scan_flush.sh --self-test csm_band build/csm_band/final.v
	scripts/reset_sim.sh --self-test csm_band build/csm_band/final.v
	scripts/scan_flush.sh csm_band build/csm_band/final.v
	scripts/reset_sim.sh csm_band build/csm_band/final.v
	scripts/scan_flush.sh liard_csm build/liard_csm/final.v build/csm_band/final.v
	scripts/reset_sim.sh liard_csm build/liard_csm/final.v build/csm_band/final.v
