# threads for synthesis, layout and proofs; runs repeat exactly at a fixed count
THREADS := 8

# synthesis: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC and SYNTH_OUT come from the environment, and optionally
# SYNTH_ASYNC_INPUTS and SYNTH_MACRO_LIBS (the views of hardened blocks)
SYNTHESIZE = gatesyn tools/synth.tcl

# lint of the hand-written RTL; the models of the kit cells that the wrappers place are trusted
LINT = gatesyn lint --rules chip --portable $(foreach model,$(wildcard tb/models/*.sv),--ours $(model))

# layout: one script a session; the hooks hold the steps that use the program's own options
LAYOUT = laypnr -exit -no_init -threads $(THREADS)
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# simulation of the testbench, one run a test
SIMULATE = poppy sim --threads 1

# equivalence of a netlist with the RTL: the reference leaves out REF_REMOVE, the job holds EQ_CONSTANTS
REFERENCE = gatesyn ref --threads $(THREADS)
REFERENCE_REMOVE = $(foreach port,$(REF_REMOVE),--remove-port $(port))
EQUIVALENCE = eqcheck --config
EQ_BUDGET_S := 3600

# the job's settings, around the synthesis hints of a job against the RTL
define equivalence_settings
verilog_design1_top: '$(EQ_TOP)'
verilog_design2_top: '$(EQ_TOP)'
liberty_files: [$(call comma_list,$(EQ_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(call comma_list,$(EQ_CLOCKS))]
constants: {$(EQ_CONSTANTS)}
control_rule: off
endef

define equivalence_outputs
threads: $(THREADS)
budget_wall_s: $(EQ_BUDGET_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
$(equivalence_settings)
hints: ['in/stages']
$(equivalence_outputs)
endef
export equivalence_job

# two netlists of one design, the golden in in/golden.v, with no reference boxes or synthesis hints
define netlist_equivalence_job
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
$(equivalence_settings)
$(equivalence_outputs)
endef
export netlist_equivalence_job

comma := ,
empty :=
space := $(empty) $(empty)
comma_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))
