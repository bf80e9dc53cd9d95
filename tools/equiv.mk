# EQUIVALENCE
# Each netlist gets two proofs. The free proof is against the RTL as written by the synthesis tool
# (gatesyn ref), with registers free. The paired proof matches registers one to one by name against
# the word-level reference that the synthesis writes beside its netlist (words.v), which holds the
# RTL logic and the netlist's flip-flops. A paired proof against gatesyn ref is not possible, because
# that reference names its registers after generated cells, which eqcheck pairs with almost none of
# the netlist's, and because it has x where the RTL reads past the end of a vector, which eqcheck
# takes as any value only with free registers.
# The reference drops scan_out, because the RTL ties it low and the chains drive it. Each job runs
# in the real path of its own folder with every input copied into in/ below it, since eqcheck
# refuses a path through a symbolic link (build is one) and inputs in its working folder. Only
# exit 0 passes; 2 is no answer.
EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 2
EQUIV_WALL_S ?= 1200
EQUIV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT, \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_PLACED ?= $(FLOW_DIR)/9_detail_place.v
EQUIV_WORDS ?= $(SYNTH_DIR)/words.v
EQUIV_REF_DIR ?= $(EQUIV_DIR)/ref
EQUIV_STAGES ?= $(SYNTH_DIR)/stages

# REFERENCES
# equiv_reference FOLDER, DESIGN, SOURCES: the free reference of the RTL that the design file
# lists. The list is read when the rule runs, so the design file may be one that make writes first.
EQUIV_FILES = python3 -c 'import json; import sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

define equiv_reference
$(1)/ref.v: $(2) $(3)
	@mkdir -p $$(@D)
	$$(SYNTH) ref --top corby_ra --remove-port scan_out \
	    --lib $$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    --lib $$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	    --lib $$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	    $$(foreach macro,$$(EQUIV_MACROS),--lib $$(EQUIV_LIB_DIR)/$$(macro).lib) \
	    --findings $$(@D)/findings.txt -o $$@ $$(shell $$(EQUIV_FILES) $(2)) > $$(@D)/ref.log 2>&1 \
	    || { tail -20 $$(@D)/ref.log; exit 1; }
	@! grep -q '^stop' $$(@D)/findings.txt
endef

$(eval $(call equiv_reference,$(EQUIV_DIR)/ref,design.json,$(EQUIV_RTL)))

# The synthesis run writes words.v with its netlist.
$(EQUIV_WORDS): $(NETLIST)
	@[ -f $@ ] || { echo "$@ is missing: the synthesis wrote no word-level reference"; exit 1; }

# JOB KEYS
# The free reference has x where a read can pass the end of a vector (SV-276 in its findings), and
# the netlist may hold any value there.
EQUIV_KEYS_free := "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
    "mode: replace" "golden_x: dont_care" "coarse_cells: true" "hints: ['in/stages']"
EQUIV_KEYS_paired := "input_paths: ['in/words.v', 'in/net.v']" "mode: strict" "coarse_cells: words"

define equiv_inputs_free
	cp $(EQUIV_REF_DIR)/ref.v $(EQUIV_REF_DIR)/ref.v.boxes $(1)/in/
	cp -r $(EQUIV_STAGES) $(1)/in/stages
endef

define equiv_inputs_paired
	sed -E -e '1,/\);/ s/scan_out, *//' -e '/^ *output +\[11:0\] +scan_out;/d' $(EQUIV_WORDS) > $(1)/in/words.v
	@grep -q '^ *wire \[11:0\] scan_out;' $(1)/in/words.v || { echo "scan_out not found in $(EQUIV_WORDS)"; exit 1; }
endef

# ONE JOB
# $(1) job folder, $(2) netlist, $(3) free or paired. The netlist copy loses scan_out from its port
# list and keeps it as a wire, so the chain ends stay but are not compared. The scan lockup latch
# has no register of the RTL to pair with, so the copy puts a wire in its place. It lies on the
# shift path alone, which scan_en held at 0 closes. Unused spare flops (spare_*, release 1.3, D on
# their group's tie) are links of the chains alone, and get a wire from SI to QN for the same reason.
# A spare flop taken into use by a metal change (release 1.4) is renamed to the register it stands
# for, from the pairs file EQUIV_PAIRS, so that the paired proof matches it.
define equiv_run
	rm -rf $(1) && mkdir -p $(1)/in
	sed -E -e '1,/\);/ s/scan_out, *//' -e 's/^( *)output +\[11:0\] +scan_out;/\1wire [11:0] scan_out;/' $(2) \
	    | perl -0777 -pe 's/\n\s*DLL\w+\s+scan_lockup\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);/\n assign $$2 = $$1;/' \
	    | perl -0777 -pe 's{(\n\s*SDFH\w+\s+spare_\w+\s*\((.*?)\);)}{my ($$all, $$pins) = ($$1, $$2); my ($$q) = $$pins =~ /\.QN\(([^)]*)\)/; my ($$s) = $$pins =~ /\.SI\(([^)]*)\)/; $$pins =~ /\.D\(spare_g\d+_(low|high)\)/ ? "\n assign $$q = $$s;" : $$all}gse' \
	    > $(1)/in/net.v
	@grep -q '^ *wire \[11:0\] scan_out;' $(1)/in/net.v || { echo "scan_out not found in $(2)"; exit 1; }
	@! grep -q ' scan_lockup ' $(1)/in/net.v || { echo "the lockup latch in $(2) was not replaced"; exit 1; }
	@! grep -Eq '\.D\(spare_g[0-9]+_(low|high)\)' $(1)/in/net.v || { echo "a spare flop in $(2) was not replaced"; exit 1; }
	$(if $(EQUIV_PAIRS),python3 checks/pair_spares.py $(EQUIV_PAIRS) $(EQUIV_WORDS) < $(1)/in/net.v > $(1)/in/net_paired.v \
	    && mv $(1)/in/net_paired.v $(1)/in/net.v)
	$(call equiv_inputs_$(3),$(1))
	sed -e "s|@LIBERTY@|$(shell echo $(EQUIV_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" \
	    -e 's/@WALL_S@/$(EQUIV_WALL_S)/' -e 's/@THREADS@/$(EQUIV_THREADS)/' tools/equiv_job.yaml > $(1)/job.yaml
	printf '%s\n' $(EQUIV_KEYS_$(3)) >> $(1)/job.yaml
	cd $$(realpath $(1)) && /usr/bin/time -f "%e s %M kB" -o time.txt \
	    $(EQUIV) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit
	@grep -h "Verdict" $(1)/eqcheck.out | sed 's/.*\] //' | cut -c1-160
	@echo "exit $$(cat $(1)/exit), $$(tail -1 $(1)/time.txt)"
endef

# TARGETS
# equiv proves the placed, scan-stitched netlist and, to tell a synthesis fault from a layout
# one, the synthesized netlist.
.PHONY: equiv equiv-synth equiv-place equiv-test
equiv:
	@passed=0; failed=0; \
	for job in synth place; do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-$$job; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "equiv-$$job FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

equiv-synth: $(NETLIST) $(EQUIV_DIR)/ref/ref.v $(EQUIV_WORDS)
	$(call equiv_run,$(EQUIV_DIR)/job_synth,$(NETLIST),free)
	$(call equiv_run,$(EQUIV_DIR)/job_synth_paired,$(NETLIST),paired)
	@[ "$$(cat $(EQUIV_DIR)/job_synth/exit)$$(cat $(EQUIV_DIR)/job_synth_paired/exit)" = 00 ]

equiv-place: $(FLOW_DIR)/9_detail_place.odb $(EQUIV_DIR)/ref/ref.v $(EQUIV_WORDS)
	$(call equiv_run,$(EQUIV_DIR)/job_place,$(EQUIV_PLACED),free)
	$(call equiv_run,$(EQUIV_DIR)/job_place_paired,$(EQUIV_PLACED),paired)
	@[ "$$(cat $(EQUIV_DIR)/job_place/exit)$$(cat $(EQUIV_DIR)/job_place_paired/exit)" = 00 ]

# BAD NETLISTS
# Each line of the list edits a copy of the placed netlist, which then gets the paired proof. A
# changed gate or a misnamed register must end in exit 1 (not equivalent), a broken file in exit 3
# (candidate refused).
EQUIV_CASES := tests/cases/equiv_bad_netlists.list

equiv-test: $(FLOW_DIR)/9_detail_place.odb $(EQUIV_WORDS) $(EQUIV_CASES)
	@passed=0; failed=0; \
	while read -r name verdict edit; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  mkdir -p $(EQUIV_DIR)/test; \
	  sed -e "$$edit" $(EQUIV_PLACED) > $(EQUIV_DIR)/test/$$name.v; \
	  if cmp -s $(EQUIV_PLACED) $(EQUIV_DIR)/test/$$name.v; then \
	    echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  rm -rf $(EQUIV_DIR)/test/$$name; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-case CASE=$$name < /dev/null; \
	  code=$$(cat $(EQUIV_DIR)/test/$$name/exit 2>/dev/null || echo none); \
	  case "$$verdict:$$code" in \
	    differ:1|refused:3) echo "$$name: exit $$code as expected"; passed=$$((passed + 1)) ;; \
	    *) echo "$$name: exit $$code, expected $$verdict"; failed=$$((failed + 1)) ;; \
	  esac; \
	done < $(EQUIV_CASES); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.PHONY: equiv-case
equiv-case:
	$(call equiv_run,$(EQUIV_DIR)/test/$(CASE),$(EQUIV_DIR)/test/$(CASE).v,paired)

# SIMULATION OF THE OWN CHECKS
# Four-state, from X, with the cell models' timing blocks off, and the benches' shared files found
# in checks/. Usage: $(SIM_RUN) TOP -f FILES.
SIM_RUN = $(SIM) sim -nospecify -I checks --top
