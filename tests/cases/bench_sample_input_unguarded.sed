# bad input for the random-start runs: the assertions of sample_input without their hold-off until a reset has acted
s/if (!rst \&\& reset_seen) begin/if (!rst) begin/
