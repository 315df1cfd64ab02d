read_db results/3_place.odb
write_def placed.def
