s/^module pbs_in_port (/module pbs_in_port_mutant (/
s/^    assign head_shift = pop && !pop_word;$/    assign head_shift = pop \&\& (q == 1 || !pop_word);/
