# ----------------------------------------------------------------------------
# write_manifest.tcl : files, checksums, commit and tool versions
# ----------------------------------------------------------------------------

lassign $argv level folder versions_file output
set files [lsort [lrange $argv 4 end]]

set commit [exec git rev-parse HEAD]
set changes [exec git status --porcelain]
if {$changes eq ""} {
  set tree clean
} else {
  set tree "not clean, [llength [split $changes \n]] paths changed or untracked"
}

set channel [open $versions_file r]
set versions [split [string trim [read $channel]] "\n"]
close $channel

set lines {}
lappend lines "Hand-off manifest of $level"
lappend lines ""
lappend lines [format "%-10s %s" Commit $commit]
lappend lines [format "%-10s %s" Tree $tree]
lappend lines [format "%-10s %s" Written [clock format [clock seconds] -format "%Y-%m-%d %H:%M UTC" -gmt 1]]
lappend lines ""
lappend lines "Tool versions, as each tool printed them"
lappend lines ""
foreach version $versions {
  lappend lines "  $version"
}
set entries {}
foreach file $files {
  set hash [lindex [exec sha256sum $folder/$file] 0]
  lappend entries [list $file $hash [file size $folder/$file]]
}

# Against an earlier release's manifest, ahead of the file list so that the
# list stays the last section
if {[info exists ::env(HANDOFF_PREVIOUS)] && $::env(HANDOFF_PREVIOUS) ne ""} {
  set previous_file $::env(HANDOFF_PREVIOUS)
  set channel [open $previous_file r]
  set previous_commit ""
  set in_files 0
  array set previous {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Commit\s+(\S+)} $line -> value]} {
      set previous_commit $value
    }
    if {[string match "Files:*" $line]} {
      set in_files 1
      continue
    }
    if {$in_files && [regexp {^([0-9a-f]{64})\s+(\d+)\s+(\S+)$} [string trim $line] -> hash size name]} {
      set previous($name) [list $hash $size]
    }
  }
  close $channel
  if {[array size previous] == 0} {
    error "manifest: no file list in $previous_file"
  }
  set equal 0
  lappend lines ""
  lappend lines "Against $::env(HANDOFF_PREVIOUS_NAME) ([file tail $previous_file], commit $previous_commit)"
  lappend lines ""
  foreach entry $entries {
    lassign $entry file hash size
    if {![info exists previous($file)]} {
      set verdict new
    } elseif {$previous($file) eq [list $hash $size]} {
      set verdict equal
      incr equal
    } else {
      set verdict changed
    }
    lappend lines [format "  %-8s %s" $verdict $file]
  }
  lappend lines ""
  lappend lines "  $equal of [llength $entries] files equal those of $::env(HANDOFF_PREVIOUS_NAME)"
}

lappend lines ""
lappend lines "Files: SHA-256, size in bytes and name"
lappend lines ""
foreach entry $entries {
  lassign $entry file hash size
  lappend lines [format "%s %12d  %s" $hash $size $file]
}

set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
