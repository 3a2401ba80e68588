foreach obstruction $::m7_bands { odb::dbObstruction_destroy $obstruction }
