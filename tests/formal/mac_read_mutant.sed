s/^module pbs_mac #(/module pbs_mac_mutant #(/
s/^\( *\)&& element\[2\]\.position\[0\] == half$/\1\&\& (4'(k) == mac_read_miter.mutant_macro ? 1'b1 : element[2].position[0]) == half/
