# Mutant 17 miter

if {$argc != 2 || [lindex $argv 1] ni {A B}} {
  error "usage: tcl mutant17.tcl SOURCE PIN, with PIN A or B"
}
set source [lindex $argv 0]
set pin [lindex $argv 1]

# Read the release pointers alone
yosys read_slang --top rob_release_ptr --ignore-timing --ignore-assertions $source
yosys hierarchy -top rob_release_ptr
yosys proc
yosys opt_expr -mux_undef -mux_bool
yosys opt_clean
yosys copy rob_release_ptr rob_release_ptr_mutant

# Find the select of walker 2's next tag on 'if (nxt_valid[w])'
set found [yosys tee -q -s result.string select -list rob_release_ptr_mutant/w:g_walker\[2\].nxt_tag_next \
  %ci*:-\$dff t:\$mux %i a:src=*rob_release_ptr.sv:153.* %i rob_release_ptr_mutant/w:nxt_tag %co:+\[A\] %i]
set found [string trim $found]
if {[llength $found] != 1} {
  error "mutant17: expected one multiplexer for walker 2's next tag on line 153, found <$found>"
}
set cell [lindex [split $found /] 1]

# Check its select and its pin A, whose bit 4 is nxt_tag[16]
set cell_text [yosys tee -q -s result.string dump rob_release_ptr_mutant/$cell]
if {![regexp {connect \\S \\nxt_valid \[2\]} $cell_text] ||
    ![regexp {connect \\A \\nxt_tag \[17:12\]} $cell_text]} {
  error "mutant17: $cell is not the expected multiplexer:\n$cell_text"
}
yosys log "mutant17: site $cell (select nxt_valid\[2\], pin A nxt_tag\[17:12\]), inverting pin $pin bit 4"

# Invert one bit of one pin in the copy
set inverters [llength [yosys tee -q -s result.string select -list rob_release_ptr/t:\$not]]
yosys mutate -mode inv -module rob_release_ptr_mutant -cell $cell -port $pin -portbit 4
yosys select -assert-count [expr {$inverters + 1}] rob_release_ptr_mutant/t:\$not

# Compare every output of both copies
yosys miter -equiv -flatten -make_assert -make_outputs rob_release_ptr rob_release_ptr_mutant miter
yosys hierarchy -top miter
yosys select -assert-count 1 miter/t:\$assert
yosys select -assert-none miter/t:\$assume

# Start every flip-flop of both copies at zero, as sign-off does
yosys select -assert-none miter/r:CLK_POLARITY miter/t:\$dff %d
yosys setundef -zero -init miter/t:\$dff %x:+\[Q\]
yosys opt_clean
yosys select -assert-none miter/t:\$dff %co:+\[Q\] miter/w:* %i miter/a:init %d
