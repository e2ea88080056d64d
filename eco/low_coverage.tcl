# =====================================================================
# low_coverage.tcl
# Record bit 2 from spares, on the final database
# =====================================================================

# Sourced by flow/eco_metal.tcl, which supplies eco_spare, eco_flop,
# eco_register, eco_net, eco_connect and eco_pin_net. Base signals are
# tapped at their drivers' outputs, whose net names survive repair. A
# flop's QN net is also the next scan input, and gates read the inverted
# state there.
#
# Each entry of the bit-2 queue is one cone in one cluster (flop, select
# and hold logic), so that only the select and the flag cross between
# clusters. The entries lie in a column of clusters along the record's
# east side (c63, c51, c39, c27, 18 um apart), in queue order, with the
# send strobe's two buffers in the middle one, 4 um from its driver.
# rec_ready reaches each new register through the strobe's AND gate, one
# spare buffer, a NOR2 and an AOI21 (run R22 went through four levels and
# loaded the queue's load strobes, which cost the base 26 ps).

proc gate {role near inputs output} {
  set inst [eco_spare $role $near]
  foreach {pin net} $inputs {
    eco_connect $inst $pin $net
  }
  eco_connect $inst Y $output
}

proc flop {near register next} {
  set inst [eco_flop $near [eco_register $register]]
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
set take      [eco_pin_net u_record/_2696_ Y]
set rst       [eco_pin_net u_record/_3093_ A]
foreach entry {0 1 2 3} {
  set free($entry) [eco_pin_net "u_record/entry_valid\\\[$entry\\\]\$_SDFF_PP0_" QN]
}

foreach name {eco_not_hit eco_clear eco_sparse_next eco_sparse eco_sparse_north eco_sparse_south
              eco_send_north eco_send_south eco_last eco_last_hold eco_not_last_word eco_last_next} {
  eco_net $name
}
foreach entry {0 1 2 3} {
  foreach name {next held_or select not_held hold} {
    eco_net eco_entry${entry}_$name
  }
}
eco_net eco_held4_not

# ---------------------------------------------------------------------
# Normalizer: the flag
# ---------------------------------------------------------------------

# Cluster 50 lies between the flag's four inputs (8 um from the
# normalizer's centre). Two spare buffers drive the flag north and south
# along the entries' column, since one INVx1 over that span gave 348.6 ps
# of slew in run R22.
set near {cluster 50}
set not_sparse [flop $near u_normalizer/res_sparse eco_sparse_next]
gate nand $near [list A $phase7 B $below_min]                    eco_not_hit
gate nand $near [list A $not_rst B $not_valid]                   eco_clear
gate aoi  $near [list A1 $not_sparse A2 eco_not_hit B eco_clear] eco_sparse_next
gate inv  $near [list A $not_sparse]                             eco_sparse
gate buf  $near [list A eco_sparse]                              eco_sparse_north
gate buf  $near [list A eco_sparse]                              eco_sparse_south

# ---------------------------------------------------------------------
# Record: the bit-2 queue
# ---------------------------------------------------------------------

# Entry k holds h(k) = valid(k) ? entry(k) : flag, and takes
# send ? h(k+1) : h(k), with h(4) = flag:
#   held_or  = NAND(free, flag)                  = valid | !flag
#   held     = OAI21(free, not_entry, held_or)    = h(k)
#   not_held = INV(held)                          for entry k-1
#   hold     = NOR(send, held)                    = !send & !h(k)
#   next     = AOI21(send, not_held(k+1), hold)
set cluster(0) 63
set cluster(1) 51
set cluster(2) 39
set cluster(3) 27

# The strobe's buffers sit in the middle cluster, beside its driver
gate buf "cluster $cluster(1)" [list A $send] eco_send_north
gate buf "cluster $cluster(1)" [list A $send] eco_send_south
set strobe(0) eco_send_north
set strobe(1) eco_send_north
set strobe(2) eco_send_south
set strobe(3) eco_send_south
set flag(0) eco_sparse_north
set flag(1) eco_sparse_north
set flag(2) eco_sparse_south
set flag(3) eco_sparse_south

foreach entry {0 1 2 3} {
  set near "cluster $cluster($entry)"
  set not_entry($entry) [flop $near "u_record/entry_sparse\[$entry\]" eco_entry${entry}_next]
}

# The record port's register is entry 0, and the port and its inverter
# stand 21 um from cluster 63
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
gate inv "cluster $cluster(0)" [list A $not_entry(0)] [$port getName]

foreach entry {0 1 2 3} {
  set near "cluster $cluster($entry)"
  gate nand $near [list A $free($entry) B $flag($entry)] eco_entry${entry}_held_or
  gate oai  $near [list A1 $free($entry) A2 $not_entry($entry) B eco_entry${entry}_held_or] \
    eco_entry${entry}_select
  gate nor  $near [list A $strobe($entry) B eco_entry${entry}_select] eco_entry${entry}_hold
  if {$entry > 0} {
    gate inv $near [list A eco_entry${entry}_select] eco_entry${entry}_not_held
  }
}
gate inv "cluster $cluster(3)" [list A eco_sparse_south] eco_held4_not
foreach entry {0 1 2 3} {
  set next_held [expr {$entry < 3 ? "eco_entry[expr {$entry + 1}]_not_held" : "eco_held4_not"}]
  gate aoi "cluster $cluster($entry)" \
    [list A1 $strobe($entry) A2 $next_held B eco_entry${entry}_hold] eco_entry${entry}_next
}

# ---------------------------------------------------------------------
# Record: LAST_RECORD bit 2
# ---------------------------------------------------------------------

# Beside the register port's read mux, 13 um from cluster 38
set read_pin [[[ord::get_db_block] findInst u_regs/_19889_] findITerm A]
set read_tie [$read_pin getNet]
if {[llength [$read_tie getITerms]] != 2} {
  utl::error FLW 991 "ECO: the tie net of u_regs/_19889_/A has other loads"
}
$read_pin disconnect
untie $read_tie
odb::dbNet_destroy $read_tie

set near u_regs/_19889_
set not_last [flop $near u_record/last_record\[2\] eco_last_next]
gate inv $near [list A $not_last]                              eco_last
gate nor $near [list A $take B $not_last]                      eco_last_hold
gate aoi $near [list A1 $take A2 eco_sparse B eco_last_hold]   eco_not_last_word
gate nor $near [list A $rst B eco_not_last_word]               eco_last_next
$read_pin connect [[ord::get_db_block] findNet eco_last]
