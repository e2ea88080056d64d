# =====================================================================
# low_coverage.tcl
# Record bit 2 from spares, on the final database
# =====================================================================

# Sourced by flow/eco_metal.tcl, which supplies eco_spare, eco_flop,
# eco_net, eco_connect and eco_pin_net. Base signals are tapped at their
# drivers' outputs, whose net names survive repair. Each new flop holds
# the RTL value, as the base flops do, and takes the trial netlist's name.
# A flop's QN net is also the next scan input, and gates read the
# inverted state there.

proc gate {role near inputs output} {
  set inst [eco_spare $role $near]
  foreach {pin net} $inputs {
    eco_connect $inst $pin $net
  }
  eco_connect $inst Y $output
}

proc flop {near register next} {
  set inst [eco_flop $near $register]
  eco_connect $inst D $next
  return [[[$inst findITerm QN] getNet] getName]
}

# ---------------------------------------------------------------------
# Base signals
# ---------------------------------------------------------------------

set phase7    [eco_pin_net u_normalizer/_20272_ Y]
set below_min [eco_pin_net u_normalizer/_20580_ Y]
set not_rst   [eco_pin_net u_normalizer/_13364_ Y]
set not_valid [eco_pin_net {u_normalizer/res_valid$_SDFF_PP0_} QN]
set send      [eco_pin_net u_record/_3079_ Y]
set not_send  [eco_pin_net u_record/_3071_ Y]
set load0     [eco_pin_net u_record/_3097_ Y]
set load1     [eco_pin_net u_record/_3224_ Y]
set load2     [eco_pin_net u_record/_3325_ Y]
set not_load3 [eco_pin_net u_record/_4011_ Y]
set take      [eco_pin_net u_record/_2696_ Y]
set rst       [eco_pin_net u_record/_3093_ A]

foreach name {eco_not_hit eco_clear eco_sparse_next res_sparse
              eco_entry0_next eco_entry1_next eco_entry2_next eco_entry3_next eco_last_next
              eco_entry2 eco_entry3 eco_last
              eco_shift0_upper eco_not_shift0 eco_load0_word
              eco_shift1_hold eco_not_shift1 eco_load1_word
              eco_shift2_hold eco_not_shift2 eco_load2_word
              eco_not_shift3 eco_load3_word
              eco_last_hold eco_not_last_word eco_send} {
  eco_net $name
}

# ---------------------------------------------------------------------
# Normalizer: the flag
# ---------------------------------------------------------------------

set near u_normalizer/_20580_
set not_sparse [flop $near {u_normalizer/res_sparse$_SDFFE_PP0P_} eco_sparse_next]
gate nand $near [list A $phase7 B $below_min]                    eco_not_hit
gate nand $near [list A $not_rst B $not_valid]                   eco_clear
gate aoi  $near [list A1 $not_sparse A2 eco_not_hit B eco_clear] eco_sparse_next
gate inv  $near [list A $not_sparse]                             res_sparse

# ---------------------------------------------------------------------
# Record: queue entries 0 to 3 and the last record
# ---------------------------------------------------------------------

set near u_record/_4011_
set not_entry3 [flop $near {u_record/entry_data[98]$_SDFFCE_PN0P_} eco_entry3_next]
set not_entry2 [flop $near {u_record/entry_data[66]$_DFFE_PP_} eco_entry2_next]
set near u_record/_3079_
set not_entry0 [flop $near {u_record/rec_data[2]$_DFFE_PP_} eco_entry0_next]
set not_entry1 [flop $near {u_record/entry_data[34]$_DFFE_PP_} eco_entry1_next]
set near u_record/_2696_
set not_last [flop $near {u_record/last_record[2]$_SDFFE_PP0P_} eco_last_next]

# The record output and the LAST_RECORD read come off their tie cells
proc untie {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 990 "ECO: [$net getName] is driven by [[$iterm getInst] getName], not a tie cell"
    }
    $iterm disconnect
  }
}
set port [[[ord::get_db_block] findBTerm {rec_data[2]}] getNet]
untie $port
set read_pin [[[ord::get_db_block] findInst u_regs/_19889_] findITerm A]
set read_tie [$read_pin getNet]
if {[llength [$read_tie getITerms]] != 2} {
  utl::error FLW 991 "ECO: the tie net of u_regs/_19889_/A has other loads"
}
$read_pin disconnect
untie $read_tie
odb::dbNet_destroy $read_tie

# Entry 3 and 2 first: their bits hang on rec_ready through the inverted
# load strobe of entry 3 (u_record/_4011_, a small OAI21), so they take the
# spares nearest that driver. The other taps of send go through one spare
# buffer beside its driver (run R20).
set near u_record/_4011_
gate aoi   $near [list A1 $not_load3 A2 eco_not_shift3 B eco_load3_word] eco_entry3_next
gate nor   $near [list A $not_load3 B res_sparse]                  eco_load3_word
gate nand  $near [list A $not_send B eco_entry3]                   eco_not_shift3
gate inv   $near [list A $not_entry3]                              eco_entry3
gate inv   $near [list A $not_entry2]                              eco_entry2
gate nor   $near [list A eco_send B $not_entry2]                   eco_shift2_hold
gate aoi   $near [list A1 eco_send A2 eco_entry3 B eco_shift2_hold] eco_not_shift2
gate nand  $near [list A $load2 B res_sparse]                      eco_load2_word
gate oai   $near [list A1 $load2 A2 eco_not_shift2 B eco_load2_word] eco_entry2_next


set near u_record/_3079_
gate buf   $near [list A $send]                                  eco_send
gate inv   $near [list A $not_entry0]                              [$port getName]
gate nand  $near [list A eco_send B $not_entry1]                   eco_shift0_upper
gate oai   $near [list A1 eco_send A2 [$port getName] B eco_shift0_upper] eco_not_shift0
gate nand  $near [list A $load0 B res_sparse]                      eco_load0_word
gate oai   $near [list A1 $load0 A2 eco_not_shift0 B eco_load0_word] eco_entry0_next

gate nor   $near [list A eco_send B $not_entry1]                   eco_shift1_hold
gate aoi   $near [list A1 eco_send A2 eco_entry2 B eco_shift1_hold] eco_not_shift1
gate nand  $near [list A $load1 B res_sparse]                      eco_load1_word
gate oai   $near [list A1 $load1 A2 eco_not_shift1 B eco_load1_word] eco_entry1_next

set near u_record/_2696_
gate inv   $near [list A $not_last]                                eco_last
gate nor   $near [list A $take B $not_last]                        eco_last_hold
gate aoi   $near [list A1 $take A2 res_sparse B eco_last_hold]     eco_not_last_word
gate nor   $near [list A $rst B eco_not_last_word]                 eco_last_next
$read_pin connect [[ord::get_db_block] findNet eco_last]
