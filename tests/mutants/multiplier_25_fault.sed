s/^module detector_multiplier (/module detector_multiplier_twin (/
s/^  logic        \[4:0\]  step;/  logic        [4:0]  step;\n  logic        [4:0]  step_stored;\n\n  assign step = step_stored ^ 5'b10000;/
s/step    <= 5'd0;/step_stored <= 5'd0;/
s/step <= step + 5'd1;/step_stored <= step + 5'd1;/
s/step == 5'd21/step == 5'd20/
