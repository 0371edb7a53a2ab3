# ----------------------------------------------------------------------------
# four_chains.tcl: partition shifting in one chain too few
# ----------------------------------------------------------------------------
# The last chain is appended to the one before it, and its scan_out buffer
# is fed straight from its scan_in buffer, so that the chain is empty.
set block [ord::get_db_block]

set last -1
while { [$block findInst "scan_in_buffer_[expr { $last + 1 }]"] != "NULL" } {
  incr last
}
if { $last < 1 } {
  error "[$block getName] has fewer than two stitched chains"
}
set previous [expr { $last - 1 }]

# First flop of the last chain, behind any buffers on its head net
proc first_flop { net } {
  while { $net != "NULL" } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
        return $iterm
      }
      if { [string match BUF* $master] } {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "no scan flop behind the head of chain"
}

set head      [[[$block findInst scan_in_buffer_$last] findITerm Y] getNet]
set first     [first_flop $head]
set out_last  [[$block findInst scan_out_buffer_$last] findITerm A]
set out_prior [[$block findInst scan_out_buffer_$previous] findITerm A]
set tail_last  [$out_last getNet]
set tail_prior [$out_prior getNet]

$first disconnect
$first connect $tail_prior
$out_prior disconnect
$out_prior connect $tail_last
$out_last disconnect
$out_last connect $head
puts "Chain $last appended to chain $previous, scan_out\[$last\] fed from scan_in\[$last\]"
