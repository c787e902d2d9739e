`timescale 1ns/1ps
// Stand-alone case: an always block waiting on @(negedge clk) must wake for every fall of clk, also when,
// in the same time step and after the fall, another process starts to wait on @(posedge clk).
module fall_lost;
  logic clk = 0;
  int   falls_made = 0;
  int   falls_seen = 0;

  // clock: rises at 1, 3, 5 ns, falls at 2, 4, 6 ns
  initial begin : clock
    repeat (3) begin
      #1 clk = 1;
      #1;
      falls_made++;
      clk = 0;
    end
  end

  // resumes at 4 ns, the time step of the second fall, from a delay that started after the clock's (at 3.5 ns),
  // and waits for the next rising edge
  initial begin : waiter
    #3.5;
    #0.5;
    @(posedge clk);
    $display("%0.3f ns waiter woke on the rising edge", $realtime);
  end

  always @(negedge clk) begin : fall_counter
    falls_seen++;
    $display("%0.3f ns negedge clk: falls_seen %0d, falls_made %0d", $realtime, falls_seen, falls_made);
  end

  initial begin : verdict
    #7;
    $display("falls made %0d, negedge wakes %0d", falls_made, falls_seen);
    if (falls_seen == falls_made) $display("REPRO PASS");
    else $display("REPRO FAIL: a fall of clk woke no process");
    $finish;
  end
endmodule
