# Chain description for the shift simulation, scan_in end first, with the
# netlist's names (no escapes). Each entry of description is a chain number
# and its cells, each cell an instance, its kind (flop or lockup) and clock.

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc write_scan_chains {path description} {
  set chains_json {}
  foreach entry $description {
    lassign $entry chain cells
    set cells_json {}
    foreach cell $cells {
      lassign $cell inst kind branch
      lappend cells_json [format {{"instance": %s, "kind": "%s", "clock": "%s", "inverting": %s}} \
        [json_string [string map {\\ {}} [$inst getName]]] $kind $branch [expr {$kind eq "flop" ? "true" : "false"}]]
    }
    lappend chains_json [format "    {\"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d,\n     \"cells\": \[\n      %s\n     \]}" \
      $chain $chain [llength [lsearch -all -index 1 $cells flop]] [join $cells_json ",\n      "]]
  }
  set file [open $path w]
  puts $file "{\n  \"scan_enable\": \"scan_en\",\n  \"chains\": \[\n[join $chains_json ",\n"]\n  \]\n}"
  close $file
}
