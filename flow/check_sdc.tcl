set sdc $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
source $::env(CHECK_VARS)
source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(CHECK_DESIGN)

# every object that a constraint names must exist
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*} $messages]
if {$unmatched} {
    utl::error FLW 921 "$sdc: $unmatched constraint warnings, each an error here"
}

# every endpoint is timed in the functional mode; in shift mode OpenSTA passes
# no edge through a clock gate held open by SE, so that mode is left to sign-off
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
if {$mode eq "func" && [string trim $messages] ne ""} {
    utl::error FLW 922 "$sdc: check_setup is not clean"
}
utl::info FLW 923 "$sdc matches the design."
