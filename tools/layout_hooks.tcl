# ============================================================================
# layout_hooks.tcl      Layout steps that use the router's own options
# ============================================================================

# Sourced by the layout scripts from LAYOUT_HOOKS (tools.mk). Each proc
# names a step in the project's terms; a tool that lacks the option gets
# its own version of the proc here.

# repair_case_port_nets ARGS
# Repairs slew, capacitance and fanout like repair_design, with ARGS passed
# on, and includes the nets of ports held by set_case_analysis, which
# laypnr's repair_design otherwise passes by with all their loads
# (-case_ports).
proc repair_case_port_nets {args} {
  repair_design -case_ports {*}$args
}
