source flow/ulc_pair/settings.tcl

# A utilisation limit below the placed partition's
set utilisation_limit 44.0
