# a flop whose synchronous reset sits behind a clock gate gets no edge while the
# gate is closed, so it can keep its state through a whole reset
yosys select -set reset_nets w:*rst_n* %co*:-\[Q\] w:* %i
yosys select -set reset_flops @reset_nets %co:+\[R\] t:\$_SDFF* %i
yosys select -set gated_resets t:$clock_gate_cell %co:+\[GCLK\] %co:+\[C\] @reset_flops %i
yosys select -list @gated_resets %co:+\[Q\] w:* %i
yosys select -assert-none @gated_resets
