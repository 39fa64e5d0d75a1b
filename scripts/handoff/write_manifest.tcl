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
lappend lines ""
lappend lines "Files: SHA-256, size in bytes and name"
lappend lines ""
foreach file $files {
  set hash [lindex [exec sha256sum $folder/$file] 0]
  lappend lines [format "%s %12d  %s" $hash [file size $folder/$file] $file]
}

set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
