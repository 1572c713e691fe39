launch,capture,endpoint,reason
clk_f,clk_q,spare_*/D,"rst_q from the reset sequencer into the engine's copy of QUIET, a spare flop that release 1.2's change hangs on the configuration group's gated clock. As for the other engine registers, the domain resets change only at the clk_f edge one cycle before a clk_q edge."
