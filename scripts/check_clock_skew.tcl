# Clock insertion delay and skew of the routed design, per clock, over every register and macro clock pin, against the
# specification's skew target. Reads the routed DEF, the functional constraints
# with the tree built and the extracted parasitics of one corner.
# Environment: DEF, SPEF, CORNER (SS, TT or FF), SKEW_LIMIT_PS (default 80), PLATFORM_DIR.

set limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
source [file join [file dirname [info script]] routed_corner.tcl]

# LATENCY AND SKEW
# The timer's latency report covers every register and macro clock pin of a clock, so its spread bounds the skew
# between any two of them, those on port paths included.
set failures 0
foreach clock {clk fab_clk} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock
  set text [sta::redirect_string_end]
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $line -> low high]} {
      set found 1
    }
    if {[regexp {^\s*([-0-9.]+)\s+skew} $line -> skew]} {
      incr found
      if {$found == 2} {
        puts [format "clock: %-8s insertion %6.1f to %6.1f ps, skew %5.1f ps (at most %.0f)" $clock $low $high $skew $limit]
        if {$skew > $limit} {
          puts "FAIL $clock: skew $skew ps over $limit"
          incr failures
        }
      }
      set found 0
    }
  }
  if {![regexp {skew} $text]} {
    puts "FAIL $clock: the latency report has no skew line"
    incr failures
  }
}

puts "clock skew $corner: $failures failures"
if {$failures} {
  exit 1
}
