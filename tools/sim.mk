# OWN CHECKS
# Simulator commands of the scripts under scripts/, which fill in the fields
# in braces. Netlists run without their specify blocks, from X. Activity is
# recorded on one thread, which ran faster than four.
OWN_SIM_RTL = poppy sim --threads 4 --seed 1 -f {files} --top {top}
OWN_SIM_NETLIST = poppy sim -nospecify --threads 4 --seed 1 -f {files} --top {top}
OWN_SIM_ACTIVITY = poppy sim -nospecify --threads 1 --seed 1 -f {files} --top {top} --activity {activity} --activity-scope {scope} --activity-from {from_ps}
# The shift runs take the timing tool's delays of each level, with the
# timing checks off, since the layouts are timed by the timing tool.
OWN_SIM_SHIFT = poppy sim -notimingchecks --threads 1 --seed 1 {delays} -f {files} --top {top}
OWN_SIM_DELAYS = -sdf max:{scope}={sdf}

# METAL-ONLY ECO
# A patched copy of the RTL is elaborated, not run, with models of the
# cells that it instantiates. An undeclared name is an error.
# Arguments: top, defines, cell models, sources.
eco_rtl_elab = poppy elab --default-nettype none --top $(1) $(addprefix -D ,$(2)) $(addprefix -v ,$(3)) $(4)
