set filter u_loop/u_filter

# RENAMED REGISTERS
# The delay read moves from stage 2 to stage 3, and its 19 flops stay in
# place under their new names.
set eco_renames {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend eco_renames [list "$filter/stage2_delay\\\[$bit\\\]\$_DFF_P_" "$filter/stage3_delay\\\[$bit\\\]\$_DFF_P_"]
}

# REWIRED CONES
# Each entry is a pattern for the sinks (instance/pin, without escapes) and
# pairs of a base net or pin and the revision's net or pin that the sinks'
# base cones read in its place.
set eco_resources {}

# Delay read: the multiplexer selects by stage2_subarray. Synthesis merged
# part of the base's select (stage1_valid ? stage1_subarray : send_subarray)
# into it, so stage1_valid is tied there and stage1_subarray replaced too.
set read [list "$filter/stage1_valid\$_SDFF_PP0_/QN" <0>]
for {set bit 0} {$bit < 3} {incr bit} {
  lappend read "$filter/read_subarray\\\[$bit\\\]" "$filter/stage2_subarray\\\[$bit\\\]"
  lappend read "$filter/stage1_subarray\\\[$bit\\\]\$_DFF_P_/QN" "$filter/stage2_subarray\\\[$bit\\\]\$_DFF_P_/QN"
}
lappend eco_resources [list {^u_loop/u_filter/stage3_delay\[\d+\]\$_DFF_P_/D$} $read]

# Delay update: the step operand comes from stage3_step, already zero for a
# preset send, so the step gating by stage2_valid is tied. Bits 8 to 16 of the
# old operand take the sign bit.
set update [list "$filter/stage2_valid\$_SDFF_PP0_/QN" <0>]
for {set bit 0} {$bit < 17} {incr bit} {
  set step [expr {min($bit, 8)}]
  set suffix [expr {$step < 7 ? "SDFF_PP0" : "SDFF_PN0"}]
  lappend update "$filter/stage2_delta\\\[$bit\\\]\$_DFF_P_/QN" "$filter/stage3_step\\\[$step\\\]\$_${suffix}_/QN"
}
lappend eco_resources [list {^u_loop/u_filter/(emit_delay\[\d+\]|g_state\[\d\]\.(delay_held\[\d+\]|at_max_held|at_min_held))\$_[A-Z0-9_]+/D$} $update]

# Delay write and send: the loop write moves to stage 4
set write [list \
  "$filter/stage2_valid\$_SDFF_PP0_/QN" "$filter/stage3_valid\$_SDFF_PP0_/QN" \
  "$filter/stage2_skip\$_DFF_P_/QN" "$filter/stage3_skip\$_DFF_P_/QN" \
  "$filter/stage2_send\$_SDFF_PP0_/QN" "$filter/stage3_send\$_SDFF_PP0_/QN"]
for {set bit 0} {$bit < 3} {incr bit} {
  lappend write "$filter/stage2_subarray\\\[$bit\\\]\$_DFF_P_/QN" "$filter/stage3_subarray\\\[$bit\\\]\$_DFF_P_/QN"
}
lappend eco_resources [list {^u_loop/u_filter/(emit_valid\$_[A-Z0-9_]+|emit_subarray\[\d+\]\$_DFF_P_|g_state\[\d\]\.u_delay_gate/u_icg)/(D|ENA)$} $write]
