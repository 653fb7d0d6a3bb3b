# bad input for the random-start runs: the RTL assertions without their hold-off until a reset has acted
s/ \&\& reset_seen//
s/if (reset_seen) begin/if (1'b1) begin/
