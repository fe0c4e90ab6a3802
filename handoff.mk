# Hand-off views, the clock note and the port budgets

HANDOFF := build/handoff
LIBERTY_CORNERS := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
liberty_corner = $(word 2,$(subst :, ,$(filter $(1):%,$(LIBERTY_CORNERS))))

.PHONY: handoff handoff-bad

handoff: $(HANDOFF)/hcm_partition.done $(HANDOFF)/hcm.done

# Files of one level's hand-off: $(1) level
handoff_files = $(1).gds $(1).lef $(1).v $(1)_power.v $(foreach corner,$(CORNERS),$(1)_$(call liberty_corner,$(corner)).lib \
	$(1)_$(call liberty_corner,$(corner)).spef $(1).func.$(call liberty_corner,$(corner)).sdc \
	$(1).shift.$(call liberty_corner,$(corner)).sdc)

# The final stage writes the netlist, the extraction and the top's GDS with its database
PARTITION_FINAL := $(PARTITION)/6_final.v $(foreach corner,$(CORNERS),$(PARTITION)/6_final_$(corner).spef)
TOP_FINAL := $(TOP)/6_final.v $(TOP)/6_final.gds $(foreach corner,$(CORNERS),$(TOP)/6_final_$(corner).spef)
SRAM_VIEWS := $(foreach master,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8,\
	$(TOP)/sram/$(master).lib $(TOP)/sram/$(master).lef)
$(PARTITION_FINAL): $(PARTITION)/6_final.odb
$(TOP_FINAL): $(TOP)/6_final.odb
$(SRAM_VIEWS): $(TOP)/sram/views.done

HANDOFF_SCRIPTS := scripts/handoff_views.tcl scripts/handoff_gds.py scripts/sram_views.py $(LIBRARY)

$(HANDOFF)/stamps/hcm_partition: $(PARTITION)/6_final.odb $(PARTITION_FINAL) $(PARTITION)/6_final.gds \
		flow/hcm_partition/setup.tcl $(PARTITION_SDC) $(HANDOFF_SCRIPTS) FORCE
	$(stamp)

$(HANDOFF)/stamps/hcm: $(TOP)/6_final.odb $(TOP_FINAL) $(PARTITION)/6_final.gds $(FINAL_VIEWS) $(SRAM_VIEWS) \
		flow/hcm/setup.tcl $(TOP_SDC) $(HANDOFF_SCRIPTS) FORCE
	$(stamp)

# One corner of a level: the timing view, then the constraints of each mode, each in a session of
# its own. $(1) level, $(2) corner, $(3) extra environment
define handoff_corner
	$(call run,handoff-$(or $(4),$(1))-$(2)-view,$(HANDOFF)/logs/$(or $(4),$(1))_$(2)_view.log,env LEVEL=$(1) $(3) HANDOFF_CORNER=$(2) HANDOFF_MODE=view HANDOFF_OUT=$(HANDOFF)/$(or $(4),$(1)) openroad -no_init -exit scripts/handoff_views.tcl)
	$(call run,handoff-$(or $(4),$(1))-$(2)-func,$(HANDOFF)/logs/$(or $(4),$(1))_$(2)_func.log,env LEVEL=$(1) $(3) HANDOFF_CORNER=$(2) HANDOFF_MODE=func HANDOFF_OUT=$(HANDOFF)/$(or $(4),$(1)) openroad -no_init -exit scripts/handoff_views.tcl)
	$(call run,handoff-$(or $(4),$(1))-$(2)-shift,$(HANDOFF)/logs/$(or $(4),$(1))_$(2)_shift.log,env LEVEL=$(1) $(3) HANDOFF_CORNER=$(2) HANDOFF_MODE=shift HANDOFF_OUT=$(HANDOFF)/$(or $(4),$(1)) openroad -no_init -exit scripts/handoff_views.tcl)
endef

# Fails unless the folder $(2) holds every file of level $(1), none of them empty, and no other
define handoff_check
	@missing=0; for file in $(addprefix $(2)/,$(call handoff_files,$(1))); do \
		if [ ! -s $$file ]; then echo "handoff: FAIL missing or empty $$file"; missing=1; fi; \
	done; \
	for file in $$(ls $(2)); do \
		case " $(call handoff_files,$(1)) " in *" $$file "*) ;; *) echo "handoff: FAIL $$file is not in the list"; missing=1 ;; esac; \
	done; \
	[ $$missing -eq 0 ] || exit 1
endef

# The views of a level's three corners, its extraction and its GDS, checked complete. $(1) level,
# $(2) build folder, $(3) extra environment, $(4) what its GDS must hold, $(5) output folder if not
# the level's
define handoff_level
	@rm -rf $(HANDOFF)/$(or $(5),$(1)) $(HANDOFF)/logs/$(or $(5),$(1))_* && mkdir -p $(HANDOFF)/$(or $(5),$(1)) $(HANDOFF)/logs
	$(call handoff_corner,$(1),slow,$(3),$(5))
	$(call handoff_corner,$(1),typical,$(3),$(5))
	$(call handoff_corner,$(1),fast,$(3),$(5))
	@$(foreach corner,$(CORNERS),cp $(2)/6_final_$(corner).spef $(HANDOFF)/$(or $(5),$(1))/$(1)_$(call liberty_corner,$(corner)).spef && ) true
	$(call run,handoff-$(or $(5),$(1))-gds,$(HANDOFF)/logs/$(or $(5),$(1))_gds.log,python3 scripts/handoff_gds.py $(2)/6_final.gds $(1) $(HANDOFF)/$(or $(5),$(1))/$(1).gds $(4))
	$(call handoff_check,$(1),$(HANDOFF)/$(or $(5),$(1)))
	@cd $(HANDOFF)/$(or $(5),$(1)) && sha256sum $(call handoff_files,$(1)) > ../$(or $(5),$(1)).sha256
	@echo "handoff: $(or $(5),$(1)): $(words $(call handoff_files,$(1))) files in $(HANDOFF)/$(or $(5),$(1)), hashes in $(HANDOFF)/$(or $(5),$(1)).sha256"
	@cd $(HANDOFF)/$(or $(5),$(1)) && ls -l $(call handoff_files,$(1)) | awk '{ printf "handoff:   %12d  %s\n", $$5, $$9 }'
	@touch $@
endef

$(HANDOFF)/hcm_partition.done: $(HANDOFF)/stamps/hcm_partition
	$(call handoff_level,hcm_partition,$(PARTITION),,)

# The top's GDS must hold the routed partition and both SRAMs
$(HANDOFF)/hcm.done: $(HANDOFF)/stamps/hcm
	$(call handoff_level,hcm,$(TOP),PARTITION_VIEWS=$(PARTITION)/final,--block hcm_partition=$(PARTITION)/6_final.gds \
		--macro sky130_sram_1kbyte_1rw1r_32x256_8 --macro sky130_sram_1kbyte_1rw1r_8x1024_8)

# The ECO's top, from its own routed database, into a folder of its own
ECO1_TOP := build/hcm_eco1
ECO1_TOP_FINAL := $(ECO1_TOP)/6_final.v $(ECO1_TOP)/6_final.gds $(foreach corner,$(CORNERS),$(ECO1_TOP)/6_final_$(corner).spef)
$(ECO1_TOP_FINAL): $(ECO1_TOP)/6_final.odb

.PHONY: handoff-eco1
handoff-eco1: $(HANDOFF)/hcm_eco1.done

$(HANDOFF)/stamps/hcm_eco1: $(ECO1_TOP)/6_final.odb $(ECO1_TOP_FINAL) $(PARTITION)/6_final.gds $(FINAL_VIEWS) $(SRAM_VIEWS) \
		flow/hcm/setup.tcl $(TOP_SDC) $(HANDOFF_SCRIPTS) FORCE
	$(stamp)

$(HANDOFF)/hcm_eco1.done: $(HANDOFF)/stamps/hcm_eco1
	$(call handoff_level,hcm,$(ECO1_TOP),PARTITION_VIEWS=$(PARTITION)/final HANDOFF_BUILD=$(ECO1_TOP),--block hcm_partition=$(PARTITION)/6_final.gds \
		--macro sky130_sram_1kbyte_1rw1r_32x256_8 --macro sky130_sram_1kbyte_1rw1r_8x1024_8,hcm_eco1)


# The check must fail on a copy of the partition's hand-off with its typical SPEF empty
handoff-bad: $(HANDOFF)/hcm_partition.done
	@rm -rf $(HANDOFF)/bad && mkdir -p $(HANDOFF)/bad/hcm_partition
	@for file in $(call handoff_files,hcm_partition); do ln -s $(CURDIR)/$(HANDOFF)/hcm_partition/$$file $(HANDOFF)/bad/hcm_partition/; done
	@rm $(HANDOFF)/bad/hcm_partition/hcm_partition_tt_025C_1v80.spef && touch $(HANDOFF)/bad/hcm_partition/hcm_partition_tt_025C_1v80.spef
	@echo "handoff-bad: checking $(HANDOFF)/bad/hcm_partition, whose typical SPEF is empty"
	@if $(MAKE) --no-print-directory handoff-bad-check > $(HANDOFF)/bad/check.log 2>&1; then \
		cat $(HANDOFF)/bad/check.log; echo "handoff-bad: the check passed an empty SPEF"; exit 1; fi
	@grep -q '^handoff: FAIL missing or empty $(HANDOFF)/bad/hcm_partition/hcm_partition_tt_025C_1v80.spef' $(HANDOFF)/bad/check.log \
		|| { cat $(HANDOFF)/bad/check.log; echo "handoff-bad: the check failed for another reason"; exit 1; }
	@grep '^handoff: FAIL' $(HANDOFF)/bad/check.log
	@echo "handoff-bad: the check failed on the empty SPEF, as it must"

.PHONY: handoff-bad-check
handoff-bad-check:
	$(call handoff_check,hcm_partition,$(HANDOFF)/bad/hcm_partition)

# Note of tap arrivals and hold fixes, from the final databases and their extraction. Name the run
# that made them: make clock-note CLOCK_NOTE_RUN="S5, commit abc1234"
CLOCK_NOTE ?= runs/clock_note.txt
CLOCK_NOTE_RUN ?=
NOTE_CORNERS := slow typical fast

.PHONY: clock-note clock-note-bad

# The files that a SPEF setting names at every corner
note_spefs = $(foreach role,$(NOTE_CORNERS),$(subst {corner},$(call liberty_corner,$(role)),$(subst {role},$(role),$(1))))
note_inputs = $(OWN_PARTITION_DB) $(OWN_TOP_DB) $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST) \
	$(call note_spefs,$(FLAT_PARTITION_SPEF)) $(call note_spefs,$(FLAT_TOP_SPEF))

# Runs the sessions into $(1) and writes the note $(2) for the run $(3). A session that fails still
# leaves its log, and the note fails on any log without its verdict or a section.
define clock_note
	@rm -rf $(1) && mkdir -p $(1)
	@mode=func; for corner in $(NOTE_CORNERS); do \
		echo "clock-note: clock across the levels at $$corner, log in $(1)/clock_levels_$$corner.log"; \
		$(call flat_env,$(1)/clock_levels,none) sta -no_init -threads $(OWN_THREADS) -exit scripts/clock_levels.tcl \
			> $(1)/clock_levels_$$corner.log 2>&1; \
		grep -E '^clock-levels: (taps at|both levels|insertion delay|FAIL)' $(1)/clock_levels_$$corner.log; \
	done; \
	corner=fast; echo "clock-note: hold across the levels at fast, log in $(1)/flat_timing_fast.log"; \
	$(call flat_env,$(1)/flat_timing,none) sta -no_init -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl \
		> $(1)/flat_timing_fast.log 2>&1; \
	grep -E '^flat-timing: (links|func fast|FAIL)' $(1)/flat_timing_fast.log; \
	for level in partition:$(OWN_PARTITION_DB) top:$(OWN_TOP_DB); do \
		echo "clock-note: hold cells of $${level#*:}, log in $(1)/hold_share_$${level%%:*}.log"; \
		$(hold_env) HOLD_DATABASE=$${level#*:} openroad -no_init -exit scripts/hold_share.tcl > $(1)/hold_share_$${level%%:*}.log 2>&1; \
		grep -E '^hold-share: .*(mends|FAIL)' $(1)/hold_share_$${level%%:*}.log; \
	done; true
	@env NOTE_RUN='$(3)' NOTE_OUT=$(2) NOTE_LOGS=$(1) NOTE_CORNERS='$(NOTE_CORNERS)' NOTE_INPUTS='$(strip $(note_inputs))' \
		tclsh scripts/clock_note.tcl
endef

clock-note:
	@if [ -z '$(CLOCK_NOTE_RUN)' ]; then echo "clock-note: FAIL name the run, as in CLOCK_NOTE_RUN=\"S5, commit abc1234\""; exit 1; fi
	$(call clock_note,$(OWN_OUT)/clock_note,$(CLOCK_NOTE),$(CLOCK_NOTE_RUN))

# The note must fail, and write nothing, when the partition's extraction is missing
NOTE_BAD_SPEF := $(OWN_OUT)/clock_note_bad/missing_{role}.spef

clock-note-bad:
	@mkdir -p $(OWN_OUT)
	@echo "clock-note-bad: the partition's SPEF named as $(NOTE_BAD_SPEF), which does not exist"
	@if $(MAKE) --no-print-directory clock-note-bad-run FLAT_PARTITION_SPEF='$(NOTE_BAD_SPEF)' \
		> $(OWN_OUT)/clock_note_bad.log 2>&1; then \
		cat $(OWN_OUT)/clock_note_bad.log; echo "clock-note-bad: the note was written without the partition's SPEF"; exit 1; fi
	@grep -q '^clock-note: FAIL missing input $(OWN_OUT)/clock_note_bad/missing_slow.spef' $(OWN_OUT)/clock_note_bad.log \
		|| { tail -20 $(OWN_OUT)/clock_note_bad.log; echo "clock-note-bad: the note failed for another reason"; exit 1; }
	@if [ -e $(OWN_OUT)/clock_note_bad/note.txt ]; then echo "clock-note-bad: a note was left behind"; exit 1; fi
	@grep -E '^(clock-levels|clock-note): FAIL' $(OWN_OUT)/clock_note_bad.log | head -4
	@echo "clock-note-bad: the note failed on the missing SPEF, as it must"

.PHONY: clock-note-bad-run
clock-note-bad-run:
	$(call clock_note,$(OWN_OUT)/clock_note_bad,$(OWN_OUT)/clock_note_bad/note.txt,bad case)


# Slack at the port registers of each level against its own budgets, in both modes, setup at
# the slow corner and hold at the fast one
BUDGET_OUT := $(OWN_OUT)/port_budgets

.PHONY: port-budgets port-budgets-bad

port-budgets:
	@rm -rf $(BUDGET_OUT) && mkdir -p $(BUDGET_OUT)
	@status=0; for session in hcm_partition/func/slow hcm_partition/func/fast hcm_partition/shift/slow hcm_partition/shift/fast \
			hcm/func/slow hcm/func/fast hcm/shift/slow hcm/shift/fast; do \
		level=$${session%%/*}; rest=$${session#*/}; mode=$${rest%/*}; corner=$${rest#*/}; \
		log=$(BUDGET_OUT)/$${level}_$${mode}_$$corner.log; \
		echo "port-budgets: $$level $$mode $$corner, log in $$log"; \
		env LEVEL=$$level PARTITION_VIEWS=$(PARTITION)/final BUDGET_MODE=$$mode BUDGET_CORNER=$$corner \
			openroad -no_init -exit scripts/port_budgets.tcl > $$log 2>&1 || status=1; \
		grep '^port-budgets: ' $$log | grep -v '^port-budgets: measured'; \
		grep -q '^port-budgets: measured' $$log || { tail -5 $$log; echo "port-budgets: FAIL no result at $$session"; status=1; }; \
	done; exit $$status

# The measurement must fail when a level's extraction is missing
port-budgets-bad:
	@rm -rf $(BUDGET_OUT)_bad && mkdir -p $(BUDGET_OUT)_bad
	@ln -s $(CURDIR)/$(PARTITION)/6_final.odb $(BUDGET_OUT)_bad/6_final.odb
	@echo "port-budgets-bad: the partition measured from $(BUDGET_OUT)_bad, which holds its database and no SPEF"
	@if env LEVEL=hcm_partition BUDGET_BUILD=$(BUDGET_OUT)_bad BUDGET_MODE=func BUDGET_CORNER=slow \
		openroad -no_init -exit scripts/port_budgets.tcl > $(BUDGET_OUT)_bad/check.log 2>&1; then \
		cat $(BUDGET_OUT)_bad/check.log; echo "port-budgets-bad: the script measured without the SPEF"; exit 1; fi
	@grep -q '^port-budgets: FAIL missing or empty $(BUDGET_OUT)_bad/6_final_slow.spef' $(BUDGET_OUT)_bad/check.log \
		|| { tail -5 $(BUDGET_OUT)_bad/check.log; echo "port-budgets-bad: the script failed for another reason"; exit 1; }
	@grep '^port-budgets: FAIL' $(BUDGET_OUT)_bad/check.log
	@echo "port-budgets-bad: the script failed on the missing SPEF, as it must"

# Outline, pins by edge and layer, and placed blocks of both levels, for the integration notes
.PHONY: block-pins

block-pins:
	@mkdir -p $(OWN_OUT)/block_pins
	@status=0; for level in hcm_partition:$(OWN_PARTITION_DB) hcm:$(OWN_TOP_DB); do \
		log=$(OWN_OUT)/block_pins/$${level%%:*}.log; \
		env PINS_DATABASE=$${level#*:} openroad -no_init -exit scripts/block_pins.tcl > $$log 2>&1 || status=1; \
		grep '^block-pins: ' $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status
