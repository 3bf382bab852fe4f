# Equivalence of each level's netlist with its RTL
# Included by the top-level Makefile after its level variables. The
# synthesized netlist is proved by default; EQUIV_SLICE_NETLIST and
# EQUIV_DECODER_NETLIST name the last netlist of the layout instead.

EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1200
EQUIV := $(or $(BUILD),build)/equiv

comma := ,
space := $(subst ,, )

# eqcheck finds no relation between the registers of either level without
# the inner stages of synthesis, so equiv-stages-* runs the synthesis once
# more into this folder with them kept. That run gives the same netlist byte
# for byte. A difference is only reported, because eqcheck never trusts the
# hints.
# $(call equiv_stages,top,sources,libraries,sdc,black boxes,folder,netlist)
define equiv_stages
rm -rf $(6)/synth $(6)/stages.*
$(call synthesize,$(1),$(2),$(3),$(4),$(6)/synth/$(1).v,$(6)/synth,$(5),$(abspath $(6))/in/stages)
test -f $(6)/in/stages/hints.lec
cmp -s $(6)/synth/$(1).v $(7) || echo "note: the netlist of the hint run differs from $(7)"
endef

# Both sides lose scan_out and run with scan_en held low, so the check holds
# before and after the scan chains are stitched. On the top the stitch also
# drives the slices' scan_in pins, which the RTL ties low and a slice reads
# only in shift, so the netlist's copy ties them low again. An x of the RTL
# (reads past the end of an array, as the findings list) may take any value
# in the netlist, which needs free registers. eqcheck refuses paths through
# links and inputs in its own folder, so it runs in the real folder with its
# inputs in in/.
# $(call equiv_prove,top,sources,libraries,black boxes,folder,netlist,job[,pins to tie low])
define equiv_prove
mkdir -p $(5)/in
rm -rf $(5)/eqcheck.work.* $(5)/report.json $(5)/eqcheck.log $(5)/job.yaml
$(GATESYN) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) \
  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(5)/in/findings.txt \
  -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { cat $(5)/ref.log; exit 1; }
python3 $(TOOLS_DIR)/equiv/remove_ports.py $(6) $(5)/in/net.v --top $(1) --port scan_out \
  $(addprefix --tie-low ,$(8))
sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(abspath $(3))))|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
  $(TOOLS_DIR)/equiv/$(7) > $(5)/job.yaml
grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(5)/in/findings.txt || true
cd $$(realpath $(5)) && $(EQCHECK) --config job.yaml
endef

.PHONY: equiv equiv-slice equiv-decoder equiv-stages-slice equiv-stages-decoder

equiv: equiv-slice equiv-decoder

# Slice, with its 32 memories compared at their pins
EQUIV_SLICE := $(EQUIV)/slice
EQUIV_SLICE_KEY := $(call input_key,$(SLICE_INPUTS),$(SLICE_RTL) $(SLICE_LIBS) $(SLICE_BOXES))
EQUIV_SLICE_STAGES := $(EQUIV_SLICE)/stages.$(EQUIV_SLICE_KEY)

equiv-stages-slice: $(EQUIV_SLICE_STAGES)

$(EQUIV_SLICE_STAGES): SYNTH_THREADS = $(EQUIV_THREADS)

$(EQUIV_SLICE_STAGES): $(SLICE_STAMP)
	$(call equiv_stages,qldpc_slice,$(SLICE_RTL),$(SLICE_LIBS),constraints/slice.sdc,$(SLICE_BOXES),$(EQUIV_SLICE),$(SLICE_NETLIST))
	touch $@

EQUIV_SLICE_NETLIST ?= $(SLICE_NETLIST)

equiv-slice: $(EQUIV_SLICE_STAGES)
	$(call equiv_prove,qldpc_slice,$(SLICE_RTL),$(SLICE_LIBS),$(SLICE_BOXES),$(EQUIV_SLICE),$(EQUIV_SLICE_NETLIST),slice.yaml)

# Top level, with the slices and the PLL as boxes
EQUIV_DECODER := $(EQUIV)/decoder
EQUIV_DECODER_KEY := $(call input_key,$(DECODER_INPUTS),$(DECODER_RTL) $(DECODER_LIBS) $(DECODER_BOXES))
EQUIV_DECODER_STAGES := $(EQUIV_DECODER)/stages.$(EQUIV_DECODER_KEY)

equiv-stages-decoder: $(EQUIV_DECODER_STAGES)

$(EQUIV_DECODER_STAGES): SYNTH_THREADS = $(EQUIV_THREADS)

$(EQUIV_DECODER_STAGES): $(DECODER_STAMP)
	$(call equiv_stages,qldpc_decoder,$(DECODER_RTL),$(DECODER_LIBS),constraints/decoder.sdc,$(DECODER_BOXES),$(EQUIV_DECODER),$(DECODER_NETLIST))
	touch $@

EQUIV_DECODER_NETLIST ?= $(DECODER_NETLIST)

equiv-decoder: $(EQUIV_DECODER_STAGES)
	$(call equiv_prove,qldpc_decoder,$(DECODER_RTL),$(DECODER_LIBS),$(DECODER_BOXES),$(EQUIV_DECODER),$(EQUIV_DECODER_NETLIST),decoder.yaml,qldpc_slice:scan_in)
