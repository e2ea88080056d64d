# =====================================================================
# stage_spread.tcl
# Worst arrival of each warp stage
# =====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Stage registers
# ---------------------------------------------------------------------

set lane   {g_lane*.u_warp_coord}
set interp {g_interp*.u_warp_interp}
set stages [list \
  W0  [list $lane/sum_reg* $lane/increment* $lane/row_step* $lane/select* \
            $lane/den_index* $lane/den_select* $lane/w0_*] \
  W1  [list $lane/w1_*] \
  W2  [list $lane/w2_*] \
  W3  [list $lane/w3_*] \
  W4  [list $lane/w4_*] \
  W5  [list $lane/w5_*] \
  W6  [list $lane/w6_*] \
  W7  [list $lane/w7_*] \
  W8  [list $lane/coord*] \
  W9  [list u_warp_fetch/queue* u_warp_fetch/issue_shift* u_warp_fetch/shift_ok* \
            u_warp_fetch/w9_* u_warp_fetch/ref_* u_warp_fetch/release_buf* \
            u_ref_read/byte_sel*] \
  W10 [list u_warp_fetch/slot* u_ref_read/chk_read*] \
  W11 [list $interp/w11_* u_ref_read/chk_w11*] \
  W12 [list $interp/pixel* u_ref_read/chk_pixel*] \
]

# SRAM address and enable pins end W9 as well
set macro_pins [get_pins -quiet {g_src_bank*.u_sram/u_macro/addr_in* g_src_bank*.u_sram/u_macro/ce_in}]

# ---------------------------------------------------------------------
# Worst arrival per stage
# ---------------------------------------------------------------------

set report [file join [pwd] stage_spread.[pid].txt]
set arrivals {}
set missing {}
foreach {stage patterns} $stages {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -hierarchical $pattern/D] {
      lappend pins $pin
    }
  }
  if {$stage eq "W9"} {
    set pins [concat $pins $macro_pins]
  }
  if {[llength $pins] == 0} {
    lappend missing $stage
    continue
  }
  report_checks -to $pins -path_delay max -format end -group_path_count 1 \
    -endpoint_path_count 1 -digits 1 > $report
  set worst ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\S+\s+\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> required actual slack]} {
      set worst $actual
    }
  }
  close $handle
  if {$worst eq ""} {
    lappend missing $stage
    continue
  }
  puts [format "  %-4s %4d pins  worst arrival %7.1f ps" $stage [llength $pins] $worst]
  lappend arrivals $worst
}
file delete $report

if {[llength $missing] > 0} {
  puts "FAIL stage_spread: no timed registers found for [join $missing {, }]"
  exit 1
}

set low  [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set spread [expr {$high - $low}]
set limit 141.0
set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
puts [format "%s stage_spread: W0 to W12 arrivals %.1f to %.1f ps, spread %.1f ps (limit %.0f)" \
  $verdict $low $high $spread $limit]
