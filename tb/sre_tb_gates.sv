// The gates of the engines, the lag unit, the power units and the capture write path are each "enabled
// only while its unit works" (specification, Scan and clock gating). No unit works while the core is out
// of reset and no search has been requested, so these gates must stay closed then.
module sre_tb_gate_rule (
  input logic CLK,
  input logic ENA
);

  import sre_tb_bench::*;

  bit unit_gate = 1'b0;
  string path;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Flattened netlists keep the instance names, escaped, so the unit gates are found by name in both forms.
  initial begin
    path = $sformatf("%m");
    unit_gate = contains(path, "u_engine_gate") || contains(path, "u_lag_gate") || contains(path, "u_power_gate")
                || contains(path, "u_capture_gate");
    if (unit_gate) begin
      unit_gates++;
      $display("idle rule on clock gate %s", path);
    end
  end

  // The enable is read in mid-cycle, where it has settled.
  always @(negedge CLK) begin
    if (unit_gate && units_idle) begin
      idle_gate_checks++;
      if (ENA !== 1'b0)
        $error("clock gate %s is enabled while the core is idle", path);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R sre_tb_gate_rule u_gate_rule (.CLK(CLK), .ENA(ENA));
