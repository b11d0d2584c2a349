set view_source 3_place.odb
