# Decoder build: synthesis, benches and layout

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD := build

# Slow-corner Liberty
# LVT comes first because the first file sets the units, and the macros'
# views come last.
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VTS := LVT RVT SLVT
cell_libs = $(addprefix $(KIT_LIB)/asap7sc7p5t_,AO_$(1)_SS_nldm_211120.lib.gz \
  INVBUF_$(1)_SS_nldm_220122.lib.gz OA_$(1)_SS_nldm_211120.lib.gz \
  SEQ_$(1)_SS_nldm_220123.lib SIMPLE_$(1)_SS_nldm_211120.lib.gz)
CELL_LIBS := $(foreach vt,$(VTS),$(call cell_libs,$(vt)))
SLICE_MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_128x64 fakeram7_256x32
SLICE_LIBS := $(CELL_LIBS) $(SLICE_MACROS:%=$(KIT_LIB)/%.lib)
DECODER_LIBS := $(CELL_LIBS) views/core_pll_slow.lib

# Sources, package first
PACKAGE := rtl/qldpc_pkg.sv
SHARED_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
SLICE_RTL := $(SHARED_RTL) $(sort $(wildcard rtl/slice/*.sv))
DECODER_RTL := $(SHARED_RTL) $(sort $(wildcard rtl/spine/*.sv rtl/top/*.sv)) rtl/slice/qldpc_slice.sv

# The top reads only the slice's port list, and the slices and the PLL stay
# instances.
SLICE_BOXES :=
DECODER_BOXES := qldpc_slice core_pll

# Input keys
# A result is redone when the content of its inputs changes, whatever the
# file dates say. The key covers the sources, script, constraints and
# in-tree views, and the names of the kit's Liberty and the black boxes.
input_key = $(firstword $(shell { cat $(1); echo "$(2)"; } | sha256sum))

SLICE_INPUTS := $(SLICE_RTL) constraints/slice.sdc tools/synth.tcl tools/tools.mk
SLICE_KEY := $(call input_key,$(SLICE_INPUTS),$(SLICE_RTL) $(SLICE_LIBS) $(SLICE_BOXES))
SLICE_SYNTH := $(BUILD)/slice/synth
SLICE_NETLIST := $(SLICE_SYNTH)/qldpc_slice.v
SLICE_STAMP := $(SLICE_SYNTH)/inputs.$(SLICE_KEY)

DECODER_INPUTS := $(DECODER_RTL) constraints/decoder.sdc views/core_pll_slow.lib tools/synth.tcl tools/tools.mk
DECODER_KEY := $(call input_key,$(DECODER_INPUTS),$(DECODER_RTL) $(DECODER_LIBS) $(DECODER_BOXES))
DECODER_SYNTH := $(BUILD)/decoder/synth
DECODER_NETLIST := $(DECODER_SYNTH)/qldpc_decoder.v
DECODER_STAMP := $(DECODER_SYNTH)/inputs.$(DECODER_KEY)

.PHONY: synth synth-slice synth-decoder \
  early early-slice early-decoder bench place-slice route-slice final-slice place-decoder \
  route-decoder final-decoder equiv-final signoff signoff-slice signoff-decoder own-checks views slice-power \
  ci test-model check-floorplan check-chains clean FORCE

# Synthesis

synth: synth-slice synth-decoder

synth-slice: $(SLICE_STAMP)

synth-decoder: $(DECODER_STAMP)

$(SLICE_STAMP): $(if $(wildcard $(SLICE_NETLIST)),,FORCE)
	rm -f $(SLICE_SYNTH)/inputs.*
	$(call synthesize,qldpc_slice,$(SLICE_RTL),$(SLICE_LIBS),constraints/slice.sdc,$(SLICE_NETLIST),$(SLICE_SYNTH)/reports,$(SLICE_BOXES))
	sha256sum $(SLICE_INPUTS) > $@

$(DECODER_STAMP): $(if $(wildcard $(DECODER_NETLIST)),,FORCE)
	rm -f $(DECODER_SYNTH)/inputs.*
	$(call synthesize,qldpc_decoder,$(DECODER_RTL),$(DECODER_LIBS),constraints/decoder.sdc,$(DECODER_NETLIST),$(DECODER_SYNTH)/reports,$(DECODER_BOXES))
	sha256sum $(DECODER_INPUTS) > $@

# Equivalence with the RTL, and the four-state reset check
include tools/equiv.mk tools/xcheck.mk
include flow/checks/checks.mk

# Constraint checks on the synthesized netlists
# Both levels run even if the first fails, here and in the benches.

early:
	status=0; \
	$(MAKE) early-slice || status=1; \
	$(MAKE) early-decoder || status=1; \
	exit $$status

# Each level is judged on the DEF that its placement wrote.
SLICE_PLACED := $(BUILD)/slice/layout/placed.def
DECODER_PLACED := $(BUILD)/decoder/layout/placed.def

early-slice:
	test -f $(SLICE_PLACED) || { echo "no placed slice: run make place-slice"; exit 1; }
	signoff run signoff/slice.toml --early $(SLICE_PLACED) --out $(BUILD)/signoff/early_slice

early-decoder:
	test -f $(DECODER_PLACED) || { echo "no placed decoder: run make place-decoder"; exit 1; }
	signoff run signoff/decoder.toml --early $(DECODER_PLACED) --out $(BUILD)/signoff/early_decoder

# Benches

# The mutation check runs at each level: the top's draw covers the whole
# RTL, the slice's only the partition, both under the top-level bench.
# Coverage is judged at both levels from RTL freeze on.
BENCH_CHECKS := lock,design,bench,mutants,coverage

bench:
	status=0; \
	signoff run signoff/decoder.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench_decoder || status=1; \
	signoff run signoff/slice.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench_slice || status=1; \
	exit $$status

# Layout

# The layout's own targets live in flow/Makefile.
place-slice place-decoder: place-%: synth-%
	@grep -q '^$@:' flow/Makefile || { echo "flow/Makefile has no $@ target yet"; exit 1; }
	$(MAKE) -C flow $@

# Each level goes on through the clock tree to detailed routing; the target
# fails on a router violation, or on negative slack after extraction that
# signoff/pending does not list. Finishing adds the GDS and, for the slice,
# the views that the top reads.
route-slice final-slice: synth-slice
	$(MAKE) -C flow $@

route-decoder final-decoder: synth-decoder
	$(MAKE) -C flow $@

# Continuous integration
# Every step runs even if an earlier one fails, so that a run shows how far
# each level gets, and any failure fails the whole.
# The top is laid out on the finished slice's views, so the placed slice's
# views are left out, and the equivalence proof takes the finished netlist
# of each level.
CI_STEPS := test-model bench synth place-slice final-slice place-decoder early route-decoder \
  final-decoder check-floorplan check-chains equiv-final xcheck

ci:
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) $$step SLICE_PLACED_VIEWS=0; then passed=$$((passed + 1)); \
	  else echo "ci: $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-model:
	python3 -m pytest -q tests

check-floorplan:
	$(MAKE) -C flow check-floorplan-test

# The floorplan check in each placement step also traces that level's scan
# chains, and this step shows that its chain items fail on damaged copies of
# the placed DEFs.
check-chains:
	$(MAKE) -C flow check-chains-fault

SLICE_FINAL_NETLIST := $(BUILD)/slice/layout/work/results/asap7/slice/base/6_final.v
DECODER_FINAL_NETLIST := $(BUILD)/decoder/layout/work/results/asap7/decoder/base/6_final.v

# The last netlist of each level's layout against its RTL
equiv-final:
	test -f $(SLICE_FINAL_NETLIST) || { echo "no finished slice: run make final-slice"; exit 1; }
	test -f $(DECODER_FINAL_NETLIST) || { echo "no finished top: run make final-decoder"; exit 1; }
	$(MAKE) equiv EQUIV_SLICE_NETLIST=$(abspath $(SLICE_FINAL_NETLIST)) \
	  EQUIV_DECODER_NETLIST=$(abspath $(DECODER_FINAL_NETLIST))

# Sign-off
# Every level is rebuilt to GDS and judged whole, the slice first, then the
# project's own checks run on the finished layouts, and their views are
# written. Every step runs, and any failure fails the target.
SIGNOFF_STEPS := final-slice signoff-slice slice-power final-decoder signoff-decoder equiv-final xcheck \
  own-checks views

signoff:
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); \
	  else echo "signoff: $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a closing run.
SIGNOFF_FLAGS ?=

signoff-slice signoff-decoder: signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS)

own-checks:
	$(MAKE) -f flow/checks/checks.mk final-checks

# The top's drop analysis counts each slice at its cells' power from the
# slice's sign-off run plus the specification's SRAM power.
slice-power:
	python3 flow/checks/slice_power.py $(BUILD)/signoff/slice/power/instances.tsv \
	  --out signoff/decoder.power.toml

# Views of both finished levels in build/views: GDS, abstract, timing models
# and parasitics at each corner, netlist, and the constraints of each mode
views:
	$(MAKE) -C flow views

clean:
	rm -rf $(SLICE_SYNTH) $(DECODER_SYNTH) $(BUILD)/synth

FORCE:
