# Summary of a sign-off report.json, or a check of one input against its hash there

package require json
package require sha256

lassign $argv action report_file
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel

switch -- $action {
  summary {
    puts "signoff [dict get $report version]: [dict get $report name] ([dict get $report top])"
    dict for {check result} [dict get $report checks] {
      set items [dict get $result items]
      set passed 0
      foreach item $items {
        if {[dict get $item status] eq "pass"} {
          incr passed
        }
      }
      puts [format "%-6s %-12s %d of %d items passed" [string toupper [dict get $result status]] $check $passed [llength $items]]
      foreach item $items {
        if {[dict get $item status] ni {pass na}} {
          puts "        [dict get $item status] [dict get $item name]: [dict get $item text]"
        }
      }
    }
    puts "not run: [join [dict get $report not_run] {, }]"
    puts "figures: [join [lmap {name value} [dict get $report figures] { string cat $name = $value }] { }]"
    puts "verdict: [dict get $report verdict]"
  }
  input {
    lassign [lrange $argv 2 3] name file
    if {![dict exists $report inputs $name]} {
      puts stderr "Error: $report_file records no input $name"
      exit 1
    }
    set recorded [dict get $report inputs $name]
    set actual [sha2::sha256 -hex -file $file]
    if {$recorded ne $actual} {
      puts stderr "Error: $file is not the $name that sign-off read ($report_file)"
      exit 1
    }
  }
  default {
    puts stderr "Error: unknown action $action"
    exit 1
  }
}
