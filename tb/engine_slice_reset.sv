`timescale 1ns/1ps

// control outputs of one slice inside the engine, by the rules of the slice reset check
module engine_slice_watch #(parameter string NAME = "u_slice0") (
  input core_clk,
  input rst_n,
  input in_ready,
  input out_valid,
  input rb_ack,
  input mb_done
);

  integer core_edges = 0;
  integer errors = 0;
  integer samples = 0;
  bit     armed = 0;
  bit     reported [string];

  always @(posedge core_clk)
    core_edges = core_edges + 1;

  // the count restarts at each change of the slice's own reset pin
  always @(rst_n)
    core_edges = 0;

  task automatic report(input string output_name, input string problem);
    errors = errors + 1;
    if (!reported.exists({output_name, problem})) begin
      reported[{output_name, problem}] = 1;
      $display("engine: %0.3f ns %s.%s %s", $realtime, NAME, output_name, problem);
    end
  endtask

  task automatic check_output(input string output_name, input logic value, input bit must_be_low);
    if ($isunknown(value))
      report(output_name, "is unknown");
    else if (must_be_low && value)
      report(output_name, "is high where it must be low");
  endtask

  always @(negedge core_clk) begin
    bit in_reset;

    if (rst_n === 1'b0 && core_edges >= 2)
      armed = 1;
    in_reset = (rst_n !== 1'b1 && core_edges >= 2) || (rst_n === 1'b1 && core_edges < 2);

    if (armed) begin
      samples = samples + 1;
      check_output("in_ready", in_ready, in_reset);
      check_output("out_valid", out_valid, 1'b1);
      check_output("rb_ack", rb_ack, 1'b1);
      check_output("mb_done", mb_done, 1'b1);
    end
  end

endmodule

// the four slices of the reset check's top bench
module engine_slice_reset;

  engine_slice_watch #(.NAME("u_slice0")) watch0 (
    .core_clk(fourstate_top.core_clk), .rst_n(fourstate_top.dut.u_slice0.rst_n),
    .in_ready(fourstate_top.dut.u_slice0.in_ready), .out_valid(fourstate_top.dut.u_slice0.out_valid),
    .rb_ack(fourstate_top.dut.u_slice0.rb_ack), .mb_done(fourstate_top.dut.u_slice0.mb_done));
  engine_slice_watch #(.NAME("u_slice1")) watch1 (
    .core_clk(fourstate_top.core_clk), .rst_n(fourstate_top.dut.u_slice1.rst_n),
    .in_ready(fourstate_top.dut.u_slice1.in_ready), .out_valid(fourstate_top.dut.u_slice1.out_valid),
    .rb_ack(fourstate_top.dut.u_slice1.rb_ack), .mb_done(fourstate_top.dut.u_slice1.mb_done));
  engine_slice_watch #(.NAME("u_slice2")) watch2 (
    .core_clk(fourstate_top.core_clk), .rst_n(fourstate_top.dut.u_slice2.rst_n),
    .in_ready(fourstate_top.dut.u_slice2.in_ready), .out_valid(fourstate_top.dut.u_slice2.out_valid),
    .rb_ack(fourstate_top.dut.u_slice2.rb_ack), .mb_done(fourstate_top.dut.u_slice2.mb_done));
  engine_slice_watch #(.NAME("u_slice3")) watch3 (
    .core_clk(fourstate_top.core_clk), .rst_n(fourstate_top.dut.u_slice3.rst_n),
    .in_ready(fourstate_top.dut.u_slice3.in_ready), .out_valid(fourstate_top.dut.u_slice3.out_valid),
    .rb_ack(fourstate_top.dut.u_slice3.rb_ack), .mb_done(fourstate_top.dut.u_slice3.mb_done));

  // the top bench ends the run, so the verdict is given here
  final begin
    int samples;
    int errors;
    bit ready;

    samples = watch0.samples + watch1.samples + watch2.samples + watch3.samples;
    errors = watch0.errors + watch1.errors + watch2.errors + watch3.errors;
    ready = watch0.in_ready === 1'b1 && watch1.in_ready === 1'b1 && watch2.in_ready === 1'b1
            && watch3.in_ready === 1'b1;
    if (!ready) begin
      errors = errors + 1;
      $display("engine: in_ready of a slice is not high at the end of the run");
    end
    $display("engine: slices, %0d samples, %0d errors", samples, errors);
    if (errors == 0 && samples > 4 * 200)
      $display("engine: slices passed");
    else
      $display("engine: slices failed");
  end

endmodule
