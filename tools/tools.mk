# Tools that run each step

# Pin every run to the cores that the build may use
PIN = taskset -c $(CPUS)

# Synthesis
SYNTH_TOOL = gatesyn
RUN_SYNTH = $(PIN) gatesyn tools/synth.tcl

# Floorplan, power grid, scan swap and placement
PNR_TOOL = laypnr
RUN_PNR = $(PIN) laypnr -no_splash -exit

# Tool versions for tools/README.rst
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
