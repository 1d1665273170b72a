// OCC output pulse monitor

`timescale 1ns/1ps

module occ_monitor #(
  parameter string   NAME = "occ",
  parameter realtime SCAN_HIGH = 20.0,
  parameter realtime TOLERANCE = 0.02
) (
  input logic clk_out,
  input logic fast_clk,
  input logic active
);

  int shift_pulses;
  int fast_pulses;
  int fast_clock_rises;
  int output_rises;
  int faults;
  realtime fast_high;
  realtime rise_time;
  realtime fall_time;
  realtime fast_rise_times[$];
  realtime narrowest_high;
  realtime narrowest_low;

  function automatic bit near(input realtime value, input realtime target);
    return value > target - TOLERANCE && value < target + TOLERANCE;
  endfunction

  function automatic void clear();
    shift_pulses = 0;
    fast_pulses = 0;
    fast_clock_rises = 0;
    output_rises = 0;
    fast_rise_times.delete();
  endfunction

  function automatic void fault(input string text);
    faults++;
    if (faults <= 20) begin
      $display("FAIL %s at %t: %s", NAME, $realtime, text);
    end
  endfunction

  initial begin
    faults = 0;
    rise_time = -1.0;
    fall_time = -1.0;
    narrowest_high = 1.0e9;
    narrowest_low = 1.0e9;
    clear();
  end

  always @(posedge active) begin
    if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
      fault($sformatf("clock output is %b", clk_out));
    end
  end

  always @(posedge fast_clk) begin
    if (active) begin
      fast_clock_rises++;
    end
  end

  // Classify each pulse by its high time, and reject a short low time
  always @(clk_out) begin
    if (active) begin
      if (clk_out === 1'b1) begin
        if (fall_time >= 0.0 && $realtime - fall_time < fast_high - TOLERANCE) begin
          fault($sformatf("low time of %.3f ns", $realtime - fall_time));
        end
        if (fall_time >= 0.0 && $realtime - fall_time < narrowest_low) begin
          narrowest_low = $realtime - fall_time;
        end
        rise_time = $realtime;
        output_rises++;
      end else if (clk_out === 1'b0 && rise_time >= 0.0) begin
        if ($realtime - rise_time < narrowest_high) begin
          narrowest_high = $realtime - rise_time;
        end
        if (near($realtime - rise_time, SCAN_HIGH)) begin
          shift_pulses++;
        end else if (near($realtime - rise_time, fast_high)) begin
          fast_pulses++;
          fast_rise_times.push_back(rise_time);
        end else begin
          fault($sformatf("pulse of %.3f ns", $realtime - rise_time));
        end
        fall_time = $realtime;
      end else if (clk_out !== 1'b0) begin
        fault($sformatf("clock output is %b", clk_out));
      end
    end
  end

endmodule
