module dfe_rotate_stage #(
  parameter int COUNT = 32,
  parameter int WIDTH = 24,
  parameter int STEP = 1,
  parameter int CHOICES = 4
) (
  input  logic [COUNT-1:0][WIDTH-1:0] data_in,
  input  logic [CHOICES-1:0] pick,
  output logic [COUNT-1:0][WIDTH-1:0] data_out
);

  // element i of the output is element (i + v * STEP) mod COUNT of the input, for the one pick[v] that is set
  for (genvar i = 0; i < COUNT; i++) begin : element
    logic [CHOICES:0][WIDTH-1:0] partial;

    assign partial[0] = '0;

    for (genvar v = 0; v < CHOICES; v++) begin : choice
      assign partial[v+1] = partial[v] | ({WIDTH{pick[v]}} & data_in[(i + v * STEP) % COUNT]);
    end

    assign data_out[i] = partial[CHOICES];
  end

endmodule
