# Spare cells by name: spare_NN_<kind>_<n>, and their ties spare_NN_tie_<n> on nets spare_NN_low_<n>

# tie, flop or gate for a spare, empty for any other cell
proc spare_kind {inst} {
  if {![regexp {^spare_[0-9]+_(.+)_[0-9]+$} [$inst getName] -> kind]} { return "" }
  if {$kind eq "tie"} { return tie }
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { return flop }
  return gate
}

proc spare_tie_net {net} {
  expr {$net ne "NULL" && [regexp {^spare_[0-9]+_low_[0-9]+$} [$net getName]]}
}

# A spare counts as used once any of its inputs has left the ties (a flop's clock pin among them)
# or its output is on a net, the same rule by which the metal-only ECO takes free spares. An input
# left unconnected counts as used too.
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 1 }
    } elseif {[$iterm isInputSignal]} {
      if {![spare_tie_net $net]} { return 1 }
    }
  }
  return 0
}
