# RSCH clock tree, from 3_place.odb

error "the clock tree stage has no script yet"
