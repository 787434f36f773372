module bank_collision_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dfe_pkg::*;

  localparam int WORD = 9;
  localparam int OTHER_WORD = 22;
  localparam logic [FEEDER_WORD_BITS-1:0] FIRST_DATA = 48'h5a5a_c3c3_0f0f;
  localparam logic [FEEDER_WORD_BITS-1:0] SECOND_DATA = 48'ha5a5_3c3c_f0f0;

  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;

  always #0.5 clk = ~clk;

  // input bank
  logic in_write_enable = 0;
  logic [FEEDER_ADDRESS_BITS-1:0] in_write_address = '0;
  logic [FEEDER_WORD_BITS-1:0] in_write_data = '0;
  logic in_read_enable = 0;
  logic [FEEDER_ADDRESS_BITS-1:0] in_read_address = '0;
  logic [FEEDER_WORD_BITS-1:0] in_read_data;

  dfe_ram_in input_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(in_write_enable),
    .write_address(in_write_address),
    .write_data(in_write_data),
    .read_enable(in_read_enable),
    .read_address(in_read_address),
    .read_data(in_read_data)
  );

  // output bank, written in slot 0
  logic out_write_enable = 0;
  logic [COLLECTOR_ADDRESS_BITS-1:0] out_write_address = '0;
  logic [COLLECTOR_SLOT_BITS-1:0] out_write_data = '0;
  logic out_read_enable = 0;
  logic [COLLECTOR_ADDRESS_BITS-1:0] out_read_address = '0;
  logic [COLLECTOR_WORD_BITS-1:0] out_read_data;

  dfe_ram_out output_bank (
    .clk(clk),
    .reset(!rst_n),
    .scan_en(scan_en),
    .read_enable(out_read_enable),
    .read_address(out_read_address),
    .read_data(out_read_data),
    .write_enable(out_write_enable),
    .write_address(out_write_address),
    .write_slot(COLLECTOR_SLOTS'(1)),
    .write_data(out_write_data)
  );

  string bank = "input";
  string words = "same";
  int errors = 0;

  // Drives change at the falling edge, so every access lasts from one falling edge to the next.
  task automatic access(bit read, int read_address, bit write, int write_address, logic [FEEDER_WORD_BITS-1:0] data);
    if (bank == "input") begin
      in_read_enable = read;
      in_read_address = FEEDER_ADDRESS_BITS'(read_address);
      in_write_enable = write;
      in_write_address = FEEDER_ADDRESS_BITS'(write_address);
      in_write_data = data;
    end else begin
      out_read_enable = read;
      out_read_address = COLLECTOR_ADDRESS_BITS'(read_address);
      out_write_enable = write;
      out_write_address = COLLECTOR_ADDRESS_BITS'(write_address);
      out_write_data = data[COLLECTOR_SLOT_BITS-1:0];
    end
    @(negedge clk);
    in_read_enable = 0;
    in_write_enable = 0;
    out_read_enable = 0;
    out_write_enable = 0;
  endtask

  // the read data of the access just ended
  task automatic expect_read(int address, logic [FEEDER_WORD_BITS-1:0] data);
    logic [FEEDER_WORD_BITS-1:0] seen;
    logic [FEEDER_WORD_BITS-1:0] wanted;
    if (bank == "input") begin
      seen = in_read_data;
      wanted = data;
    end else begin
      seen = FEEDER_WORD_BITS'(out_read_data[COLLECTOR_SLOT_BITS-1:0]);
      wanted = FEEDER_WORD_BITS'(data[COLLECTOR_SLOT_BITS-1:0]);
    end
    if (seen !== wanted) begin
      errors++;
      $display("CASE FAIL %s bank word %0d read %h, expected %h", bank, address, seen, wanted);
    end
  endtask

  initial begin
    void'($value$plusargs("bank=%s", bank));
    void'($value$plusargs("words=%s", words));
    if (!(bank inside {"input", "output"}) || !(words inside {"same", "different"})) begin
      $display("CASE FAIL unknown case +bank=%s +words=%s", bank, words);
      $finish;
    end

    // reset
    repeat (3) @(negedge clk);
    rst_n = 1;
    @(negedge clk);

    // shift: every pin is clocked without an access
    scan_en = 1;
    repeat (4) @(negedge clk);
    scan_en = 0;
    @(negedge clk);

    // the word that the different-word run reads in the clock of the write
    access(0, 0, 1, OTHER_WORD, FIRST_DATA);

    // A read and a write in one clock. The read of the word being written has no defined data, so only the
    // different-word run checks it.
    access(1, words == "same" ? WORD : OTHER_WORD, 1, WORD, SECOND_DATA);
    if (words == "different") begin
      expect_read(OTHER_WORD, FIRST_DATA);
    end

    // both words back
    access(1, WORD, 0, 0, '0);
    expect_read(WORD, SECOND_DATA);
    access(1, OTHER_WORD, 0, 0, '0);
    expect_read(OTHER_WORD, FIRST_DATA);

    repeat (2) @(negedge clk);
    $display("CASE END %s bank, %s words, %0d errors", bank, words, errors);
    $finish;
  end

endmodule
