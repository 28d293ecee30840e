// Case data written by model/gen_cases.py, loaded from tests/cases
`timescale 1ps / 1ps
module ge_tb_case;

  localparam int CONFIG_WORDS = 19;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_EXPECT = 2048;
  localparam int MAX_REMOTE = 4096;
  localparam int MAX_ERRORS = 64;

  logic [63:0] config_word [CONFIG_WORDS];
  logic [83:0] records [MAX_RECORDS];
  logic [79:0] events [MAX_EVENTS];
  logic [83:0] expect_records [MAX_EXPECT];
  logic [63:0] remote [MAX_REMOTE];
  logic [35:0] errors [MAX_ERRORS];

  string name;
  int mode;
  int cluster;
  int slice_number;
  logic [39:0] edge_base;
  int record_count;
  int event_count;
  int expect_count;
  int remote_count;
  int remote_least;
  int error_beat_count;

  // counters in model order: evt_accepted, evt_delivered, link_sent,
  // link_received, link_dropped, axi_errors, lane_events, edge_beats
  logic counter_checked [8];
  logic [31:0] counter_value [8];

  task automatic load(input string case_name);
    string folder;
    name = case_name;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      config_word[i] = 'x;
    end
    $readmemh({folder, "config.hex"}, config_word);
    mode = int'(config_word[0]);
    cluster = int'(config_word[1]);
    slice_number = int'(config_word[2]);
    edge_base = config_word[3][39:0];
    record_count = int'(config_word[5]);
    event_count = int'(config_word[6]);
    expect_count = int'(config_word[7]);
    remote_count = int'(config_word[8]);
    remote_least = int'(config_word[9]);
    error_beat_count = int'(config_word[10]);
    for (int i = 0; i < 8; i++) begin
      counter_checked[i] = config_word[11 + i][32];
      counter_value[i] = config_word[11 + i][31:0];
    end
    if ($isunknown(config_word[CONFIG_WORDS - 1])) begin
      $error("case %s: config.hex is missing or short", case_name);
    end
    if (record_count > MAX_RECORDS || event_count > MAX_EVENTS || expect_count > MAX_EXPECT
        || remote_count > MAX_REMOTE || error_beat_count > MAX_ERRORS) begin
      $error("case %s: more entries than the bench holds", case_name);
    end
    if (record_count > 0) begin
      $readmemh({folder, "records.hex"}, records, 0, record_count - 1);
    end
    if (event_count > 0) begin
      $readmemh({folder, "events.hex"}, events, 0, event_count - 1);
    end
    if (expect_count > 0) begin
      $readmemh({folder, "expect.hex"}, expect_records, 0, expect_count - 1);
    end
    if (remote_count > 0) begin
      $readmemh({folder, "remote.hex"}, remote, 0, remote_count - 1);
    end
    if (error_beat_count > 0) begin
      $readmemh({folder, "errors.hex"}, errors, 0, error_beat_count - 1);
    end
    $display("case %s: mode %0d, %0d records, %0d events, %0d checked records, %0d remote", case_name, mode,
             record_count, event_count, expect_count, remote_count);
  endtask

endmodule
