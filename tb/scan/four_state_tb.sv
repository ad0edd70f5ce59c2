// Four-state reset harness

`timescale 1ns / 1ps

module four_state_tb;
  import four_state_setup::*;

  logic [CLOCKS-1:0] clock = '0;
  logic [RESETS-1:0] reset_n = '0;
  logic [CONTROLS-1:0] control;
  int cycle = 0;

  four_state_dut u_dut (
    .clock   (clock),
    .reset_n (reset_n),
    .control (control)
  );

  // Clocks
  for (genvar index = 0; index < CLOCKS; index++) begin : g_clock
    initial begin
      forever begin
        #(CLOCK_PERIOD[index] / 2.0);
        clock[index] = ~clock[index];
      end
    end
  end

  // Hold each reset for its count of its own clock's edges, then release it mid-cycle
  for (genvar index = 0; index < RESETS; index++) begin : g_reset
    initial begin
      repeat (RESET_CYCLES[index]) @(posedge clock[RESET_CLOCK[index]]);
      @(negedge clock[RESET_CLOCK[index]]);
      reset_n[index] = 1'b1;
      $display("release %0d %0d", index, cycle);
    end
  end

  // Count cycles of the first clock and record the outputs between its edges
  always @(posedge clock[0]) begin
    cycle <= cycle + 1;
  end

  always @(negedge clock[0]) begin
    $display("control %0d %b", cycle, control);
  end

  // Run on with idle inputs once every reset is released
  initial begin
    wait (&reset_n);
    repeat (CYCLES) @(posedge clock[0]);
    @(negedge clock[0]);
    #(CLOCK_PERIOD[0] / 4.0);
    $display("four_state done");
    $finish;
  end

endmodule
