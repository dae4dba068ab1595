# Router settings ahead of global placement

# Keep the synthesized logic: repairs size cells and add buffers but rebuild no
# cones, so the equivalence checker can pair the placed netlist with the RTL.
# On the first trials it gave no answer on a placement that rebuilt cones.
set_opt_config -keep_logic 1
