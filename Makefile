# Makassar-CE implementation flow
#
# Each level runs OpenROAD-flow-scripts from the project root with its own
# configuration in flow/LEVEL/config.mk, and ORFS's work folders under
# build/LEVEL. The netlist and each stage's database are copied to build/LEVEL/
# under ORFS's names.

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NUM_CORES ?= 4

# Threads of each level's flow, pinned because placement, repair and routing
# give a different result at another thread count. NUM_CORES sets the rest.
FLOW_CORES_mce_site = 6
FLOW_CORES_mce_top = 8
PYTHON ?= python3

export TMPDIR = /tmp

# The platform sets DONT_USE_CELLS itself, so the lists go on the command line.
# Synthesis maps to DFFHQN (DFFHQx4 has no scan twin) and the swap makes them
# SDFH, which repair must then be free to size. SLVT is barred in synthesis
# only, so that repair may use it while the bulk of the logic stays RVT and LVT.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

work = $(abspath $(BUILD))/$(1)
results = $(call work,$(1))/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(call work,$(1)) \
	SITE_VIEWS=$(abspath $(TOP_SITE_VIEWS)) \
	NUM_CORES=$(FLOW_CORES_$(1))

.PHONY: all synth floorplan place cts route final ci ci-place check-floorplan check-selftest scan-sim cases clean
all: place

synth: mce_site-synth mce_top-synth
floorplan: mce_site-floorplan mce_top-floorplan
place: mce_site-place mce_top-place
cts: mce_site-cts mce_top-cts
route: mce_site-route mce_top-route
final: mce_site-final mce_top-final

# CI: the partition through global placement, then its floorplan check
ci-place: mce_site-global-place check-floorplan

check-floorplan: $(BUILD)/mce_site/3_3_place_gp.odb
	$(PYTHON) scripts/check_floorplan.py --selftest --level mce_site \
		--config flow/mce_site/config.mk --pins flow/pins/mce_site.pins \
		--odb $(BUILD)/mce_site/3_3_place_gp.odb

# per level
# synth         netlist (1_synth.v), and scan flops in ORFS's 1_synth.odb
# floorplan     macros, pins, taps and grid (2_floorplan.odb)
# global-place  global placement (3_3_place_gp.odb)
# place         repair and legal placement (3_place.odb)
# check         floorplan check of the legal placement
# timing        placed timing, reports and a picture in build/LEVEL
# cts           clock tree, then repair at both corners (4_cts.odb)
# global-route  global route and its repair (5_1_grt.odb)
# route         detailed route, fill and decap (5_route.odb)
# eco           the top's ECO stage on the routed database (5_eco.odb)
# final         extraction, final reports, netlist, SPEF and GDS (6_final.*)
# signoff       the whole sign-off run on this build's files
define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-check $(1)-timing $(1)-clean
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-final $(1)-signoff
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-global-place: $(BUILD)/$(1)/3_3_place_gp.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb

# Each stage depends on a content stamp of its own inputs (see stamp_rules), so
# that it runs again when an input's content changes, not its date. The scan
# swap follows every synthesis, and the later stages run ORFS's do- targets,
# which never go back to synthesis and undo the swap.
$(BUILD)/$(1)/1_synth.v: $(STAMPS)/$(1).synth.md5
	$(call orfs,$(1)) clean_synth
	$(call orfs,$(1)) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	SCAN_ODB=$(call results,$(1))/1_synth.odb openroad -exit -no_splash -threads $(FLOW_CORES_$(1)) \
		flow/scripts/scan_replace.tcl > $(call work,$(1))/scan_replace.log 2>&1 \
		|| { tail -20 $(call work,$(1))/scan_replace.log; exit 1; }
	tail -1 $(call work,$(1))/scan_replace.log
	cp $(call results,$(1))/1_2_yosys.v $$@

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(STAMPS)/$(1).floorplan.md5
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE)" do-floorplan
	cp $(call results,$(1))/2_floorplan.odb $$@

$(BUILD)/$(1)/3_3_place_gp.odb: $(BUILD)/$(1)/2_floorplan.odb $(STAMPS)/$(1).place.md5
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(call work,$(1))/reports/asap7/$(1)/base/scan_chains.rpt $(BUILD)/$(1)/scan_chains.rpt
	cp $(call results,$(1))/3_3_place_gp.odb $$@

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_3_place_gp.odb
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(call results,$(1))/3_place.odb $$@

$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-global-route: $(BUILD)/$(1)/5_1_grt.odb
$(1)-route: $(BUILD)/$(1)/5_route.odb
$(1)-eco: $(BUILD)/$(1)/5_eco.odb
$(1)-final: $(BUILD)/$(1)/6_final.gds

# The tree's stage repairs the functional mode, and a session of its own then
# repairs hold in scan shift.
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/3_place.odb $(STAMPS)/$(1).cts.md5
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE)" do-4_1_cts do-4_cts
	rm -f $(call results,$(1))/4_2_shift_hold.odb
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE)" RUN_LOG_NAME_STEM=4_2_shift_hold \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_shift_hold.tcl > /dev/null
	cp $(call results,$(1))/4_2_shift_hold.odb $(call results,$(1))/4_cts.odb
	grep '^cts_shift_hold:' $(call work,$(1))/logs/asap7/$(1)/base/4_2_shift_hold.log
	cp $(call work,$(1))/reports/asap7/$(1)/base/scan_chains.rpt $(BUILD)/$(1)/scan_chains.rpt
	cp $(call results,$(1))/4_cts.odb $$@

# Global routing stops on overflow, and leaves 5_1_grt-failed.odb to look at.
$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/4_cts.odb $(STAMPS)/$(1).global-route.md5
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt
	cp $(call results,$(1))/5_1_grt.odb $$@

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_1_grt.odb $(STAMPS)/$(1).route.md5
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call results,$(1))/5_route.odb $$@

# ECO stage on the routed database (flow/scripts/eco_*.tcl): the top's
# clock balance on the extracted layout, hold in scan shift, the functional
# repair and legal placement, then detailed routing on the kept guides. Its
# sessions read the copy of the routed database in build/LEVEL, and the
# result takes the routed database's place ahead of the final stage.
$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/5_route.odb $(STAMPS)/$(1).eco.md5
	for session in clock shift_hold repair route; do \
		$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE)" ECO_SOURCE=$(abspath $(BUILD)/$(1)/5_route.odb) \
			RUN_LOG_NAME_STEM=5_4_eco_$$$$session run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_$$$$session.tcl \
			> /dev/null || exit 1; \
	done
	grep -h '^eco_clock:\|^eco_repair:' $(addprefix $(call work,$(1))/logs/asap7/$(1)/base/5_4_eco_,clock.log \
		shift_hold.log repair.log route.log)
	cp $(call results,$(1))/5_4_eco.odb $$@

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/$(if $(5),5_eco.odb,5_route.odb) $(STAMPS)/$(1).final.md5 $(4)
	$(if $(5),cp $(BUILD)/$(1)/5_eco.odb $(call results,$(1))/5_route.odb)
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE)" do-finish do-gds
	for file in 6_final.odb 6_final.sdc 6_final.v 6_final.spef; do \
		cp $(call results,$(1))/$$$$file $(BUILD)/$(1)/ || exit 1; \
	done
	cp $(call work,$(1))/reports/asap7/$(1)/base/6_final_corners.rpt $(BUILD)/$(1)/
	cp $(call results,$(1))/6_final.gds $$@

# The configurations name the files under build/, so another BUILD gets a copy
# with its own paths, under the level's name, which the open items use. The
# partition is signed off ahead of the top, whose check of the levels reads
# the partition's report. SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv.
$(1)-signoff: $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/views.done
	sed -e 's|"build/|"$(BUILD)/|g' $(if $(4),-e '/mce_site_slow.lib/a report = "$(BUILD)/signoff/mce_site/report.json"') \
		signoff/$(1).toml > $(BUILD)/$(1).toml
	signoff run $(BUILD)/$(1).toml -j $(NUM_CORES) --out $(BUILD)/signoff/$(1) $(SIGNOFF_FLAGS)

$(1)-check: $(BUILD)/$(1)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --legal --level $(1) --config flow/$(1)/config.mk \
		--pins flow/pins/$(1).pins --odb $(BUILD)/$(1)/3_place.odb

$(1)-timing: $(BUILD)/$(1)/3_place.odb
	$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE)" \
		PLACED_ODB=$(abspath $(BUILD)/$(1)/3_place.odb) \
		REPORT_DIR=$(abspath $(BUILD)/$(1)) \
		SDC_FILE=$(CURDIR)/constraints/$(1).func.sdc OR_ARGS=-gui \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl

$(1)-clean:
	rm -rf $(call work,$(1))
endef

# content stamps
# A stamp holds the md5 of a stage's inputs and is rewritten only when that
# changes. Make looks at the stamp's date again after its recipe, so an
# unchanged stamp leaves the stage alone. The scratch file carries the shell's
# process id, since make signoff evaluates the stamps in two makes at once.
STAMPS = $(BUILD)/stamps
.PHONY: FORCE
FORCE:

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(STAMPS)
	@scratch=$@.$$$$.new; md5sum $(STAMP_INPUTS_$*) > $$scratch && \
		if cmp -s $$scratch $@; then rm -f $$scratch; else mv $$scratch $@; fi

# stage inputs per level: (level, RTL folder, views that the level reads, and
# the level's own hooks at the tree, global route and final stages)
define stamp_inputs
STAMP_INPUTS_$(1).synth = $(sort $(wildcard rtl/lib/*.sv rtl/$(2)/*.sv)) $(sort $(wildcard constraints/$(1).*.sdc)) \
	constraints/mce_electrical.sdc flow/$(1)/config.mk flow/scripts/scan_replace.tcl $(3)
STAMP_INPUTS_$(1).floorplan = flow/pins/$(1).pins flow/scripts/floorplan_$(2).tcl flow/scripts/pin_list.tcl \
	flow/scripts/macro_tracks.tcl flow/scripts/pdn_$(2).tcl
STAMP_INPUTS_$(1).place = flow/scripts/post_global_place.tcl flow/scripts/scan_stitch.tcl
STAMP_INPUTS_$(1).cts = flow/$(1)/backend.mk flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
	flow/scripts/cts_shift_hold.tcl flow/scripts/scan_restitch.tcl flow/scripts/scan_stitch.tcl $(4)
STAMP_INPUTS_$(1).global-route = flow/$(1)/backend.mk $(5)
STAMP_INPUTS_$(1).route = flow/$(1)/backend.mk flow/scripts/route_pre_detail.tcl
STAMP_INPUTS_$(1).final = flow/$(1)/backend.mk flow/scripts/final_corners.tcl $(6)
STAMP_INPUTS_$(1).views = flow/scripts/write_views.tcl flow/scripts/liberty_order.tcl flow/scripts/write_handoff_sdc.tcl \
	$(sort $(wildcard constraints/$(1).*.sdc)) constraints/mce_electrical.sdc
STAMP_INPUTS_$(1).abstract = flow/scripts/write_abstract.tcl
STAMP_INPUTS_$(1).eco = flow/$(1)/backend.mk $(addprefix flow/scripts/,eco_load.tcl eco_clock.tcl \
	eco_shift_hold.tcl eco_repair.tcl eco_route.tcl top_clock_figures.tcl)
$(STAMPS)/$(1).synth.md5: $(firstword $(3))
endef

$(eval $(call stamp_inputs,mce_site,site))
# The top reads the partition's committed views, copied into the build. The
# partition's rebuilt check holds them equal to the views that its own build
# writes, so the top's flow runs beside the partition's, and only the top's
# final stage waits for the partition, whose GDS it merges. Early runs, such
# as CI's, name the placed abstract instead: TOP_SITE_VIEWS=$(BUILD)/mce_site
# SITE_VIEWS_READY=$(BUILD)/mce_site/mce_site.lef.
TOP_SITE_VIEWS ?= $(BUILD)/site_views
SITE_VIEWS_READY ?= $(TOP_SITE_VIEWS)/views.done
$(eval $(call stamp_inputs,mce_top,top,$(SITE_VIEWS_READY) $(addprefix $(TOP_SITE_VIEWS)/,mce_site.lef \
	mce_site_slow.lib mce_site_fast.lib),$(addprefix flow/scripts/,top_cts_pre.tcl top_cts_post.tcl \
	top_clock_figures.tcl),flow/scripts/top_grt_pre.tcl,flow/scripts/final_pre_report.tcl))

$(eval $(call level_rules,mce_site,site))
$(eval $(call level_rules,mce_top,top,$(SITE_VIEWS_READY),$(BUILD)/mce_site/views.done,eco))

$(BUILD)/site_views/views.done: $(addprefix views/,mce_site.lef mce_site_slow.lib mce_site_typical.lib mce_site_fast.lib)
	mkdir -p $(@D)
	cp $^ $(@D)/
	ln -sf $(call work,mce_site)/6_final.gds $(@D)/6_final.gds
	touch $@

# partition abstract for the top
# From the placed database the views are estimates until the partition is routed.
.PHONY: mce_site-abstract
mce_site-abstract: $(BUILD)/mce_site/mce_site.lef

$(BUILD)/mce_site/mce_site.lef: $(BUILD)/mce_site/3_place.odb $(STAMPS)/mce_site.abstract.md5
	for corner in slow typical fast; do \
		$(call orfs,mce_site) DONT_USE_CELLS="$(DONT_USE)" ABSTRACT_SOURCE=3_place CORNERS=$$corner \
			RUN_LOG_NAME_STEM=abstract_$$corner run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl || exit 1; \
		cp $(call results,mce_site)/mce_site_$$corner.lib $(BUILD)/mce_site/ || exit 1; \
	done
	cp $(call results,mce_site)/mce_site.lef $@

# The routed partition's views: the abstract, Liberty at each corner (each in
# a session of its own), and the netlist, SPEF and GDS beside them. They take
# the placed abstract's place, which the top's later stages then read.
.PHONY: mce_site-views
mce_site-views: $(BUILD)/mce_site/views.done

# Each view gets a first line that names its generator, since the LEF and
# Liberty are also committed in views/ as the hand-off abstracts. The
# hand-off constraints of each mode and corner follow (write_handoff_sdc.tcl).
view_note = Generated by flow/scripts/write_views.tcl (make $(1)-views) from the routed $(1)
define level_views
$(BUILD)/$(1)/views.done: $(BUILD)/$(1)/6_final.gds $(STAMPS)/$(1).views.md5
	for corner in slow typical fast; do \
		rm -f $(call results,$(1))/$(1)_$$$$corner.lib; \
		$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE)" CORNERS=$$$$corner \
			RUN_LOG_NAME_STEM=views_$$$$corner run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl; \
		{ echo "/* $(call view_note,$(1)), $$$$corner corner */"; \
			cat $(call results,$(1))/$(1)_$$$$corner.lib; } > $(BUILD)/$(1)/$(1)_$$$$corner.lib || exit 1; \
	done
	{ echo "# $(call view_note,$(1))"; cat $(call results,$(1))/$(1).lef; } > $(BUILD)/$(1)/$(1).lef
	for mode in func shift; do for corner in slow typical fast; do \
		rm -f $(call results,$(1))/$(1).$$$${mode}.$$$${corner}.sdc; \
		$(call orfs,$(1)) DONT_USE_CELLS="$(DONT_USE)" CORNERS=$$$$corner MODE=$$$$mode \
			RUN_LOG_NAME_STEM=handoff_$$$${mode}_$$$${corner} run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_handoff_sdc.tcl \
			> /dev/null || exit 1; \
		cp $(call results,$(1))/$(1).$$$${mode}.$$$${corner}.sdc $(BUILD)/$(1)/ || exit 1; \
	done; done
	touch $$@
endef

$(eval $(call level_views,mce_site))
$(eval $(call level_views,mce_top))

# The top's own views for the chip, written as the partition's are.
.PHONY: mce_top-views views abstracts
mce_top-views: $(BUILD)/mce_top/views.done

# hand-off views of both levels in one folder, with the stand-alone
# constraints of each mode and corner
VIEWS = $(BUILD)/views
views: $(BUILD)/mce_site/views.done $(BUILD)/mce_top/views.done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for level in mce_site mce_top; do \
		cp $(BUILD)/$$level/6_final.gds $(VIEWS)/$$level.gds || exit 1; \
		cp $(BUILD)/$$level/6_final.v $(VIEWS)/$$level.v || exit 1; \
		cp $(BUILD)/$$level/6_final.spef $(VIEWS)/$$level.spef || exit 1; \
		cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_*.lib $(BUILD)/$$level/$$level.*.sdc \
			$(VIEWS)/ || exit 1; \
	done
	ls -R $(VIEWS)

# The hand-off constraints, read with nothing but the hand-off views and the
# PDK, against each level's sign-off figures in every mode and corner. The
# self-test moves the top's egress output budget at SS by 20 ps, which the
# comparison must reject.
HANDOFF_CHECK = $(BUILD)/handoff_check
handoff_sessions = for level in mce_site mce_top; do for mode in func shift; do for corner in slow typical fast; do \
	echo $$level $$mode $$corner; done; done; done
.PHONY: handoff-check
handoff-check: views
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)/bad_views
	$(handoff_sessions) | xargs -P $(NUM_CORES) -L 1 sh -c 'LEVEL=$$0 MODE=$$1 CORNER=$$2 VIEWS=$(VIEWS) \
		FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit -threads 1 scripts/handoff_timing.tcl \
		> $(HANDOFF_CHECK)/$$0.$$1.$$2.log 2>&1'
	! grep -h 'handoff_timing: ERROR' $(HANDOFF_CHECK)/*.log
	cat $(HANDOFF_CHECK)/*.log | grep '^handoff_timing:' > $(HANDOFF_CHECK)/timing.txt
	$(PYTHON) scripts/handoff_compare.py $(HANDOFF_CHECK)/timing.txt $(BUILD)/signoff/mce_site/report.json \
		$(BUILD)/signoff/mce_top/report.json > $(HANDOFF_CHECK)/compare.txt || { cat $(HANDOFF_CHECK)/compare.txt; exit 1; }
	tail -n 1 $(HANDOFF_CHECK)/compare.txt
	for file in $(VIEWS)/*; do ln -sf $$(readlink -f $$file) $(HANDOFF_CHECK)/bad_views/; done
	rm $(HANDOFF_CHECK)/bad_views/mce_top.func.slow.sdc
	awk '/^set_output_delay -clock core_clk -max/ { $$5 = $$5 + 20 } { print }' $(VIEWS)/mce_top.func.slow.sdc \
		> $(HANDOFF_CHECK)/bad_views/mce_top.func.slow.sdc
	LEVEL=mce_top MODE=func CORNER=slow VIEWS=$(HANDOFF_CHECK)/bad_views FLOW_HOME=$(FLOW_HOME) \
		sta -no_init -no_splash -exit -threads 1 scripts/handoff_timing.tcl > $(HANDOFF_CHECK)/bad.log 2>&1
	{ grep -v '^handoff_timing: mce_top func slow ' $(HANDOFF_CHECK)/timing.txt; \
		grep '^handoff_timing:' $(HANDOFF_CHECK)/bad.log; } > $(HANDOFF_CHECK)/bad_timing.txt
	! $(PYTHON) scripts/handoff_compare.py $(HANDOFF_CHECK)/bad_timing.txt $(BUILD)/signoff/mce_site/report.json \
		$(BUILD)/signoff/mce_top/report.json > $(HANDOFF_CHECK)/bad_compare.txt
	grep -q '^handoff_compare: FAIL' $(HANDOFF_CHECK)/bad_compare.txt
	echo "handoff-check: selftest PASS, $$(tail -n 1 $(HANDOFF_CHECK)/bad_compare.txt | cut -d' ' -f2-)"

# The hand-off abstracts and constraints in the repository, which sign-off
# holds equal to the rebuilt views ([[rebuilt]])
abstracts: $(BUILD)/mce_site/views.done $(BUILD)/mce_top/views.done
	mkdir -p views
	for level in mce_site mce_top; do \
		cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_*.lib $(BUILD)/$$level/$$level.*.sdc \
			views/ || exit 1; \
	done

# sign-off from a clean checkout: both levels built to GDS, the command at
# each (the partition first, since the top's run reads its report), and the
# project's own reports on every final database with their self-test. Every
# own check runs even after one fails, and the target fails at the end.
.PHONY: signoff reports check-selftest-final xcheck-final scan-sim-final lockstep-final bench-long power-sources
OWN_CHECKS = reports check-selftest-final xcheck-final scan-sim-final lockstep-final bench-long

# The top's flow runs beside the partition's, and only the top's final stage
# waits for it. The two levels' sign-off, one after the other, then runs
# beside the own checks. No two makes build the same target at once. Each
# background make logs to build/logs and leaves its exit status there.
logged = { $(MAKE) --no-print-directory $(1) > $(BUILD)/logs/$(2).log 2>&1; echo $$? > $(BUILD)/logs/$(2).status; }
signoff_jobs = mce_site mce_site-signoff mce_top-signoff checks
signoff:
	mkdir -p $(BUILD)/logs
	rm -f $(addprefix $(BUILD)/logs/,$(addsuffix .status,$(signoff_jobs)))
	status=0; \
	$(call logged,mce_site-views,mce_site) & \
	$(MAKE) --no-print-directory mce_top-eco || status=1; \
	wait; \
	tail -n 2 $(BUILD)/logs/mce_site.log; \
	[ "$$(cat $(BUILD)/logs/mce_site.status)" = 0 ] || status=1; \
	[ $$status -eq 0 ] && $(MAKE) --no-print-directory mce_top-views || exit 1; \
	{ $(call logged,mce_site-signoff,mce_site-signoff); $(call logged,mce_top-signoff,mce_top-signoff); } & \
	{ checks=0; for target in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$target >> $(BUILD)/logs/checks.log 2>&1 || checks=1; \
	done; echo $$checks > $(BUILD)/logs/checks.status; } & \
	wait; \
	grep -hE '^(pass|FAIL|MISSED)  |^[a-z_ -]+: (PASS|FAIL)' $(BUILD)/logs/checks.log; \
	for job in $(signoff_jobs); do \
		case $$job in *-signoff) tail -n 3 $(BUILD)/logs/$$job.log ;; esac; \
		[ "$$(cat $(BUILD)/logs/$$job.status 2>/dev/null)" = 0 ] || { echo "signoff: $$job failed"; status=1; }; \
	done; \
	exit $$status

reports: $(BUILD)/mce_site/6_final.gds $(BUILD)/mce_top/6_final.gds
	BUILD=$(BUILD) THREADS=$(NUM_CORES) PYTHON=$(PYTHON) scripts/final_reports.sh

check-selftest-final: $(BUILD)/mce_site/6_final.gds $(BUILD)/mce_top/6_final.gds
	BUILD=$(BUILD) THREADS=$(NUM_CORES) PYTHON=$(PYTHON) scripts/final_reports.sh --selftest

# bump feed points of the top for sign-off, from its power grid, and each
# partition's load, from its recorded sign-off power
power-sources: $(BUILD)/mce_top/6_final.gds
	ODB=$(BUILD)/mce_top/6_final.odb OUT=$(BUILD)/mce_top/power_sources.toml \
		PARTITION_MW=$$(grep '^mce_site,power_mw,' runs/signoff.csv | cut -d, -f3) \
		openroad -exit -no_splash -threads 1 scripts/top_power_sources.tcl
	sed '1s|.*|# Generated by scripts/top_power_sources.tcl (make power-sources) from the top'"'"'s routed database: 40 VDD and 40 VSS bumps in rows 50 um apart, the rails alternating 25 um apart along each row|' \
		$(BUILD)/mce_top/power_sources.toml > signoff/mce_top.power.toml

# four-state check and scan shift on the routed levels
xcheck-final: $(BUILD)/mce_site/6_final.gds $(BUILD)/mce_top/6_final.gds
	XCHECK_WORK=$(BUILD)/xcheck/site scripts/xcheck.sh --netlist $(BUILD)/mce_site/6_final.v
	XCHECK_WORK=$(BUILD)/xcheck/top scripts/xcheck.sh --netlist $(BUILD)/mce_top/6_final.v \
		--netlist $(BUILD)/mce_site/6_final.v
	XCHECK_WORK=$(BUILD)/xcheck/top_selftest scripts/xcheck.sh --selftest --netlist $(BUILD)/mce_top/6_final.v \
		--netlist $(BUILD)/mce_site/6_final.v

scan-sim-final: $(BUILD)/mce_site/6_final.gds $(BUILD)/mce_top/6_final.gds
	SCAN_WORK=$(BUILD)/scan_sim/site scripts/scan_shift_sim.sh $(BUILD)/mce_site/6_final.odb \
		$(BUILD)/mce_site/scan_chains.rpt
	SCAN_WORK=$(BUILD)/scan_sim/top scripts/scan_shift_sim.sh $(BUILD)/mce_top/6_final.odb \
		$(BUILD)/mce_top/scan_chains.rpt $(BUILD)/mce_site/6_final.odb $(BUILD)/mce_site/scan_chains.rpt

# the bench on the RTL, for the runs outside the sign-off set
BENCH = $(BUILD)/bench
BENCH_SOURCES = $(sort $(wildcard rtl/macros/*.v rtl/lib/*.sv rtl/site/*.sv rtl/top/*.sv tb/*.sv))
$(BENCH)/obj/bench: $(BENCH_SOURCES)
	mkdir -p $(BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique --top-module mce_tb --Mdir $(BENCH)/obj -o bench \
		-Irtl/lib -Irtl/site -Irtl/top $(BENCH_SOURCES) -j $(NUM_CORES) > $(BENCH)/build.log 2>&1 \
		|| { tail -20 $(BENCH)/build.log; exit 1; }

# The bench's ppm fill check must fail on the ppm case with a short symbol
# added at site 0.
.PHONY: bench-selftest
bench-selftest: $(BENCH)/obj/bench
	$(BENCH)/obj/bench +test=ppm +case=ppm_bad_fill > $(BENCH)/ppm_bad_fill.log 2>&1 || true
	grep -q "took 2308 beats at its port and wrote 3 symbols" $(BENCH)/ppm_bad_fill.log
	grep -q "^BENCH FAIL" $(BENCH)/ppm_bad_fill.log
	echo "bench-selftest: PASS, the ppm fill check failed on ppm_bad_fill"

# One LATE_P count taken to 0xFFFF, about 11 minutes, too long for the
# sign-off set
bench-long: $(BENCH)/obj/bench
	$(BENCH)/obj/bench +test=late_saturation > $(BENCH)/late_saturation.log 2>&1 \
		|| { tail -20 $(BENCH)/late_saturation.log; exit 1; }
	grep -q "^BENCH PASS" $(BENCH)/late_saturation.log || { tail -20 $(BENCH)/late_saturation.log; exit 1; }
	echo "bench-long: PASS, +test=late_saturation"

# RTL top in lockstep with the final netlists under the bench, and its
# self-test, in place of the sign-off command's RTL comparison at the top
lockstep-final: $(BUILD)/mce_site/6_final.gds $(BUILD)/mce_top/6_final.gds
	LOCKSTEP_WORK=$(BUILD)/lockstep scripts/lockstep.sh --top $(BUILD)/mce_top/6_final.v \
		--site $(BUILD)/mce_site/6_final.v --jobs $(NUM_CORES)

# miter proofs that the partition's two surviving elastic buffer mutants and
# the top's surviving PRB averager mutant equal the design, each with bad
# mutants that must fail, outside CI (about 57 minutes on three threads)
.PHONY: proofs
proofs:
	FORMAL_WORK=$(abspath $(BUILD))/formal FORMAL_JOBS=3 formal/run_mutant_proofs.sh
	FORMAL_WORK=$(abspath $(BUILD))/formal/prb_avg formal/run_prb_avg_proof.sh

# landing checks, as .ci/run calls them
ci:
	bash scripts/ci.sh

# test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# scan shift simulation through every chain of the placed partition
scan-sim: $(BUILD)/mce_site/3_3_place_gp.odb
	scripts/scan_shift_sim.sh $(BUILD)/mce_site/3_3_place_gp.odb $(BUILD)/mce_site/scan_chains.rpt

# the project's own reports, each fed a bad database that it must reject
CHECKS = $(BUILD)/checks
check-selftest: $(BUILD)/mce_site/3_3_place_gp.odb
	mkdir -p $(CHECKS)
	ODB_IN=$(BUILD)/mce_site/3_3_place_gp.odb ODB_OUT=$(CHECKS)/gray_slow.odb \
		openroad -exit -no_splash -threads 1 tests/cases/checks/gray_slow_bit.tcl > $(CHECKS)/gray_slow.log 2>&1
	! ODB=$(CHECKS)/gray_slow.odb SDC=constraints/mce_site.func.sdc \
		openroad -exit -no_splash -threads 1 scripts/gray_report.tcl > $(CHECKS)/gray_slow.rpt 2>&1
	grep -q '^  FAULT delay' $(CHECKS)/gray_slow.rpt
	ODB_IN=$(BUILD)/mce_site/3_3_place_gp.odb ODB_OUT=$(CHECKS)/gray_none.odb \
		openroad -exit -no_splash -threads 1 tests/cases/checks/gray_no_bus.tcl > $(CHECKS)/gray_none.log 2>&1
	! ODB=$(CHECKS)/gray_none.odb SDC=constraints/mce_site.func.sdc \
		openroad -exit -no_splash -threads 1 scripts/gray_report.tcl > $(CHECKS)/gray_none.rpt 2>&1
	grep -q 'no Gray bus found' $(CHECKS)/gray_none.rpt
	ODB_IN=$(BUILD)/mce_site/3_3_place_gp.odb ODB_OUT=$(CHECKS)/vt.odb \
		openroad -exit -no_splash -threads 1 tests/cases/checks/vt_to_slvt.tcl > $(CHECKS)/vt.log 2>&1
	! ODB=$(CHECKS)/vt.odb openroad -exit -no_splash -threads 1 scripts/vt_share.tcl > $(CHECKS)/vt.rpt 2>&1
	grep -q '^vt_share: FAIL' $(CHECKS)/vt.rpt
	ODB=$(BUILD)/mce_site/3_3_place_gp.odb SDC=constraints/mce_site.func.sdc \
		openroad -exit -no_splash -threads 1 scripts/gray_report.tcl > $(CHECKS)/gray_placed.rpt 2>&1
	ODB=$(BUILD)/mce_site/3_3_place_gp.odb openroad -exit -no_splash -threads 1 scripts/vt_share.tcl \
		> $(CHECKS)/vt_placed.rpt 2>&1
	tail -n 1 $(CHECKS)/gray_placed.rpt $(CHECKS)/vt_placed.rpt

# pictures for the documents, from each level's placed timing run and the
# final stage's own pictures
pictures:
	klayout -zz -r scripts/shrink_picture.py -rd source=$(BUILD)/mce_site/placed.png \
		-rd target=doc/images/mce_site_placed.png -rd width=300
	klayout -zz -r scripts/shrink_picture.py -rd source=$(BUILD)/mce_top/placed.png \
		-rd target=doc/images/mce_top_placed.png -rd width=640
	for view in routing clocks; do \
		klayout -zz -r scripts/shrink_picture.py -rd target=doc/images/mce_site_$$view.png -rd width=340 \
			-rd source=$(call work,mce_site)/reports/asap7/mce_site/base/final_$$view.webp.png \
			|| exit 1; \
		klayout -zz -r scripts/shrink_picture.py -rd target=doc/images/mce_top_$$view.png -rd width=800 \
			-rd source=$(call work,mce_top)/reports/asap7/mce_top/base/final_$$view.webp.png \
			|| exit 1; \
	done
