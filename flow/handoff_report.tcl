# Summary of a sign-off report.json, or a check of constraint files against its hashes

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
  inputs {
    # The two mode files must be those that sign-off read. A further file
    # is one that they source, which sign-off does not record.
    set files [lrange $argv 2 end]
    set recorded {}
    foreach file $files {
      if {[dict exists $report inputs $file]} {
        if {[dict get $report inputs $file] ne [sha2::sha256 -hex -file $file]} {
          puts stderr "Error: $file is not the file that sign-off read ($report_file)"
          exit 1
        }
        puts "$file: SHA-256 equal to sign-off's"
        lappend recorded $file
      } elseif {[lsearch -exact [lrange $files 0 1] $file] >= 0} {
        puts stderr "Error: $report_file records no input $file"
        exit 1
      } else {
        set sources {}
        foreach other $recorded {
          set channel [open $other]
          foreach line [split [read $channel] \n] {
            if {[string match "source *[file tail $file]*" [string trim $line]]} {
              lappend sources $other
            }
          }
          close $channel
        }
        if {![llength $sources]} {
          puts stderr "Error: $file is neither recorded in $report_file nor sourced by a recorded file"
          exit 1
        }
        puts "$file: sourced by [join $sources {, }], not recorded by sign-off"
      }
    }
  }
  default {
    puts stderr "Error: unknown action $action"
    exit 1
  }
}
