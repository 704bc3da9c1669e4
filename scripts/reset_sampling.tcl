proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not given"
    exit 1
  }
  return [string trim $::env($name)]
}

proc selection_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not $lines {}]
}

set top [setting TOP]
set work [setting WORK]
file mkdir $work

# DESIGN
foreach library [setting LIBS] {
  if {![file readable $library]} {
    puts "FAIL: no file $library"
    exit 1
  }
  yosys read_liberty -lib $library
}
foreach source [setting RTL] {
  if {![file readable $source]} {
    puts "FAIL: no file $source"
    exit 1
  }
}
if {[catch {yosys read_slang --top $top {*}[setting RTL]} message]} {
  puts "FAIL: the RTL does not elaborate: $message"
  exit 1
}
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys simplemap t:\$*dff* t:\$*dlatch* t:\$sr
yosys opt_clean

# SYNCHRONISER
# Fine-grained flop types with three polarity letters (four with an enable)
# carry an asynchronous reset or set.
yosys select -set asynchronous t:\$_DFF_??? t:\$_DFFE_???? t:\$_DFFSR_* t:\$_DFFSRE_* \
  t:\$_ALDFF_* t:\$_ALDFFE_* t:\$_DLATCH_??? t:\$_SR_* %u %u %u %u %u %u %u
yosys select -write $work/asynchronous.txt @asynchronous
set asynchronous [selection_lines $work/asynchronous.txt]
if {[llength $asynchronous] == 0} {
  puts "FAIL: no flop of $top has an asynchronous reset, so there is no synchroniser to follow"
  exit 1
}

# SAMPLING POINTS
# Every flop, latch or cell instance that the synchroniser reaches through
# combinational logic samples the asynchronous assertion of rst_n. The cone
# stops at flop outputs and never enters a clock pin, and cells that are not
# Yosys primitives (clock gates, SRAMs) count as sampling points.
yosys select -set outputs @asynchronous %x:+\[Q\] @asynchronous %d
yosys select -set cone @outputs %co*:-\[Q,C\]
yosys select -set sampling @cone t:\$_*DFF* t:\$_DLATCH* t:\$_SR_* t:* t:\$* %d %u %u %u %i @asynchronous %d
yosys select -write $work/sampling.txt @sampling
set count [llength [selection_lines $work/sampling.txt]]
yosys select -write $work/sampling_outputs.txt @sampling %x:+\[Q,Y\] @sampling %d
yosys select -write $work/synchroniser_outputs.txt @outputs

puts "reset sampling of $top: [llength $asynchronous] synchroniser flops, $count sampling points of their outputs"
foreach wire [selection_lines $work/synchroniser_outputs.txt] {
  puts "  synchroniser flop drives $wire"
}
foreach wire [selection_lines $work/sampling_outputs.txt] {
  puts "  sampling point drives $wire"
}
if {$count != 1} {
  puts "FAIL: $count points sample the asynchronous assertion of rst_n, where exactly one must"
  exit 1
}
puts "reset sampling: pass"
