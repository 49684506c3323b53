# expect: matches 0 instances
# a cluster that the slice does not have
new net eco_missing
connect spare_c99_inv0/A eco_missing
