# =====================================================================
# slvt_check.tcl
# Share of SLVT cells
# =====================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
set verdict [expr {$cells && $share <= 35.0 ? "PASS" : "FAIL"}]
puts [format "%s slvt_check: %d of %d cells SLVT (%.1f%%, limit 35%%)" $verdict $slvt $cells $share]
