# Dry run on release 1.5: the spare buffer of group 29 put into net _018334_
# (_060361_/Y to _099761_/B1), which keeps the logic. The net has one load,
# about 6 um of wire and 466 ps of setup slack at the slow corner.
net eco_018334_buf
connect spare_29_buf0/A _018334_
connect spare_29_buf0/Y eco_018334_buf
connect _099761_/B1 eco_018334_buf
