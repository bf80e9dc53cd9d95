  real core_period = 1.176;  // ns, +period_ns for a speed grade

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("%s core period %.3f ns", LOG_TAG, core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end
