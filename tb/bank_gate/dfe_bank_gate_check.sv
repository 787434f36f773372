package dfe_bank_gate_count_pkg;

  // counts of the whole run, by pin kind
  localparam int KINDS = 4;
  localparam string KIND_NAMES[KINDS] = '{"input read", "input write", "output read", "output write"};

  longint edges[KINDS];
  longint idle_clocks[KINDS];
  int banks[KINDS];
  bit reported;

endpackage

module dfe_bank_gate_check
  import dfe_bank_gate_count_pkg::*;
#(
  parameter bit INPUT_BANK = 1'b1
) (
  input logic clk,
  input logic reset,
  input logic scan_en
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int READ = INPUT_BANK ? 0 : 2;
  localparam int WRITE = READ + 1;

  // pins and accesses as the macro sees them
  logic read_pin;
  logic write_pin;
  logic read_access;
  logic write_access;

  assign read_pin = macro.rclk;
  assign write_pin = macro.wclk;
  assign read_access = macro.ren_in;
  assign write_access = macro.wen_in;

  initial begin
    banks[READ]++;
    banks[WRITE]++;
  end

  // The gate latches its enable while clk is low and passes the edge in the same time step as clk. So the
  // enable is taken at the rising edge before any register moves, and the pin's edges are counted from one
  // falling edge to the next, where a working gate never raises its pin.
  bit known = 1'b0;
  bit judged = 1'b0;
  logic read_expected;
  logic write_expected;
  int read_edges = 0;
  int write_edges = 0;

  // the first clock of reset leaves the enables as they were, so judging starts one clock later
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      known <= 1'b1;
    end
    judged <= known;
    read_expected <= read_access || scan_en;
    write_expected <= write_access || scan_en;
  end

  always @(posedge read_pin) begin
    read_edges++;
  end

  always @(posedge write_pin) begin
    write_edges++;
  end

  // one clock of one pin
  function automatic void compare(int kind, logic expected, int pin_edges);
    if ($isunknown(expected)) begin
      $error("%s clock pin: enable unknown", KIND_NAMES[kind]);
    end else if (expected && pin_edges == 0) begin
      $error("%s clock pin: missing edge, no edge in a clock with its enable high", KIND_NAMES[kind]);
    end else if (pin_edges > int'(expected)) begin
      $error("%s clock pin: extra edge, %0d edges in a clock with its enable %b", KIND_NAMES[kind], pin_edges, expected);
    end else if (expected) begin
      edges[kind]++;
    end else begin
      idle_clocks[kind]++;
    end
  endfunction

  always @(negedge clk) begin
    if (judged) begin
      compare(READ, read_expected, read_edges);
      compare(WRITE, write_expected, write_edges);
    end
    read_edges = 0;
    write_edges = 0;
  end

  // one line for the whole run, from whichever bank ends first
  final begin
    longint total;
    if (!reported) begin
      reported = 1'b1;
      total = 0;
      for (int kind = 0; kind < KINDS; kind++) begin
        total += edges[kind];
        $display("BANK GATE COUNT %s: %0d banks, %0d edges, %0d clocks without an edge", KIND_NAMES[kind], banks[kind],
                 edges[kind], idle_clocks[kind]);
      end
      if (total == 0) begin
        $error("no edge of a bank clock pin was compared in the whole run");
      end
    end
  end

endmodule

bind dfe_ram_in dfe_bank_gate_check #(.INPUT_BANK(1'b1)) bank_gate_check (
  .clk(clk),
  .reset(!rst_n),
  .scan_en(scan_en)
);

bind dfe_ram_out dfe_bank_gate_check #(.INPUT_BANK(1'b0)) bank_gate_check (
  .clk(clk),
  .reset(reset),
  .scan_en(scan_en)
);
