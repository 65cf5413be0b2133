# =============================================================================
# plant_short_chain.tcl
# Skips one register of a scan chain
# =============================================================================

# The register after the first flop of chain 3 is bypassed: its successor
# takes the first flop's Q on SCD. The skipped flop then lies on no chain.
read_db $::env(TICAL_IN_ODB)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]

# The first SCD load after a net, across the port and repair buffers
proc scan_load {net} {
  for {set level 0} {$level < 8} {incr level} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "no SCD load on [$net getName]"
}

set first   [scan_load $net]
set skipped [scan_load [[$first findITerm Q] getNet]]
set next    [scan_load [[$skipped findITerm Q] getNet]]
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect [[$first findITerm Q] getNet]
puts "planted: [$skipped getName] skipped on chain 3"

file mkdir [file dirname $::env(TICAL_OUT_ODB)]
write_db $::env(TICAL_OUT_ODB)
