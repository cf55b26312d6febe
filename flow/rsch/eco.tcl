# RSCH ECOs on the frozen design's database

error "no ECO has been asked for"
