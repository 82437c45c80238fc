# Metal5 blockages beside the SRAMs, needed by pdngen alone

foreach obstruction $::pdn_side_blockages {
    odb::dbObstruction_destroy $obstruction
}
utl::info FLW 960 "[llength $::pdn_side_blockages] Metal5 blockages beside the SRAMs removed."
