source [file join $platform_dir openRoad make_tracks.tcl]

# Every third M7 track from the origin belongs to the cluster, so the grid
# keeps only the other two.
set reserved [[[ord::get_db] getTech] findLayer $reserved_layer]
odb::dbTrackGrid_destroy [[block] findTrackGrid $reserved]
set grid [odb::dbTrackGrid_create [block] $reserved]
set die [[block] getDieArea]
set kept_pitch [to_dbu [expr {$reserved_track_pitch * $reserved_every}]]
for {set track 1} {$track < $reserved_every} {incr track} {
  set origin [to_dbu [expr {$reserved_track_offset + $track * $reserved_track_pitch}]]
  $grid addGridPatternX $origin [expr {([$die xMax] - $origin) / $kept_pitch + 1}] $kept_pitch
}
set origin [to_dbu $reserved_track_offset]
set pitch [to_dbu $reserved_track_pitch]
$grid addGridPatternY $origin [expr {([$die yMax] - $origin) / $pitch + 1}] $pitch
