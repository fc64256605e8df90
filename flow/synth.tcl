# ============================================================================
# synth.tcl                          Stock synthesis keeping register names
# ============================================================================

# The canonicalize hook (register_names.tcl) marks each register's wire
# with keep and dve_register. The keep holds the wire through flattening
# and is dropped before fine mapping, so unused registers still go away,
# while the marker keeps the register's name ahead of its port aliases.

# -nordff keeps the amplitude registers of the lanes and the coder ahead of
# their code tables, where memory_dff would move them behind the tables as
# unnamed flops. -nofsm keeps the coder's slot_area in its RTL encoding.
# Both keep every register in step with the RTL for the rtl comparison.

proc synth {args} {
  if {[lsearch -exact $args fine:] >= 0} {
    yosys setattr -unset keep a:dve_register
  }
  yosys synth -nordff -nofsm {*}$args
}

# Flops are named after their own output wire just before mapping.
proc dfflibmap {args} {
  yosys splitnets
  yosys rename -hide {t:$_*DFF*}
  yosys rename -wire {t:$_*DFF*}
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
