// Edge list memory image with its error beats, shared by the read models
`timescale 1ps / 1ps
module ge_tb_edge_store;

  localparam int BEATS = 4096;
  localparam int MAX_ERRORS = 64;

  logic [255:0] memory [BEATS];
  logic [35:0] error_list [MAX_ERRORS];
  int error_beat_count;
  logic [39:0] base;

  task automatic load(input string case_name, input logic [39:0] edge_base, input int errors);
    for (int i = 0; i < BEATS; i++) begin
      memory[i] = '0;
    end
    $readmemh({"tests/cases/", case_name, "/edges.hex"}, memory);
    error_beat_count = errors;
    if (errors > 0) begin
      $readmemh({"tests/cases/", case_name, "/errors.hex"}, error_list, 0, errors - 1);
    end
    base = edge_base;
  endtask

  // beat index of a byte address, or -1 outside the image
  function automatic int beat_index(input logic [39:0] address);
    logic [39:0] offset;
    offset = address - base;
    if (address < base || offset[39:5] >= 35'(BEATS)) begin
      return -1;
    end
    return int'(offset[39:5]);
  endfunction

  function automatic logic [1:0] response(input int beat);
    for (int i = 0; i < error_beat_count; i++) begin
      if (error_list[i][31:0] == beat) begin
        return error_list[i][33:32];
      end
    end
    return 2'b00;
  endfunction

endmodule
