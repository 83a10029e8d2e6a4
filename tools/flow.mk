# Tool commands

comma := ,
space := $(subst ,, )

# Layout sessions run at a pinned thread count: placement and routing repeat exactly only at a fixed count,
# and every layout of record was made at seven threads. A make call may still set THREADS.
THREADS := 7
NLDM := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,\
  $(NLDM)/asap7sc7p5t_$(group).lib.gz)) $(NLDM)/fakeram_256x128.lib

# Synthesis: $(call synthesize,TOP,OUT_DIR,SDC,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) 2>&1 | tee $(2)/logs/1_synth.log

# Layout stage: $(call layout,SCRIPT,LOG)
# The hooks give the flow's scripts the layout tool's own steps under neutral names.
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit $(1) 2>&1 | tee $(2)

# Equivalence of a placed netlist with the RTL: $(call equivalence,TOP,NETLIST,STAGES,JOB_DIR,SOURCES,BOXES,BOX_LIBS)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one folder below. The scan outputs come off the reference and off a copy of the netlist, and
# scan_en is held 0 by the job. The job template is eqcheck/lane.yaml for hte_lane and eqcheck/top.yaml for hte.
# The modules in BOXES are compared at their pins alone. Their Liberty views (BOX_LIBS) define them for both
# designs, because the synthesis stages name them without a definition and the checker leaves the stages
# out otherwise; the reference's own box file must then stay out of the job, which refuses a module that
# shadows a library cell.
equivalence = rm -rf $(4) && mkdir -p $(4)/in && \
  gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(6)) --remove-port scan_out \
    --findings $(4)/in/findings.txt -o $(4)/in/ref.v $(5) && \
  sed -e '/^ *scan_out,$$/d' -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;/ wire \1scan_out;/' $(2) > $(4)/in/net.v && \
  cp -r $(3) $(4)/in/stages && \
  $(if $(7),cp $(7) $(4)/in/ &&) \
  sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(addprefix in/,$(notdir $(7))) $(SLOW_LIBS),'$(lib)'))|" tools/eqcheck/$(patsubst hte,top,$(1:hte_%=%)).yaml > $(4)/job.yaml && \
  cd $(realpath $(dir $(4)))/$(notdir $(4)) && eqcheck --config job.yaml 2>&1 | tee eqcheck.log

# Changed registers of an ECO: $(call register_check,RELEASED,CHANGED,LIST,JOB_DIR)
register_check = tools/register_check.sh $(1) $(2) $(3) $(4) $(LANE)/views/hte_lane_ss.lib $(SLOW_LIBS)
