module ctr_burst_control
  import ctr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  input  logic                    slot_start,
  input  logic [CARRIER_BITS-1:0] slot_carrier,
  input  logic [11:0]             slot_round,
  input  logic                    slot_frame_valid,

  output logic                    rd2_en,
  output logic                    rd2_update,
  output logic [CARRIER_BITS-1:0] rd2_carrier,
  input  entry_t                  rd2_entry,

  output logic                    acquire_slot,
  output logic                    acquire,
  output logic [5:0]              acquire_index,

  output logic                    descriptor_enable,
  output logic                    descriptor_write,
  output logic [7:0]              descriptor_address,
  output logic [63:0]             descriptor_write_data,
  output logic                    descriptor_busy,
  input  logic [63:0]             descriptor_read_data,
  input  logic                    port_write,
  input  logic [7:0]              port_address,

  input  logic                    clamp,
  input  logic [15:0]             timing_lock,
  input  logic [15:0]             seed_phase,
  input  logic [15:0]             carrier_lock,

  output logic                    result_enable,
  output logic [7:0]              result_address,
  output logic [63:0]             result_write_data,

  output logic                    write_next,
  output logic                    wr2_en,
  output logic [CARRIER_BITS-1:0] wr2_carrier,
  output logic [1:0]              wr2_state,
  output logic                    wr2_mod8,
  output logic [11:0]             wr2_count,
  output logic [11:0]             wr2_start,
  output logic [11:0]             wr2_index,
  output logic [3:0]              wr2_desc,
  output logic                    wr2_hist
);

  localparam int LAST_CYCLE = 23;

  typedef struct packed {
    logic [1:0]  state;
    logic        mod8;
    logic [11:0] count;
    logic [11:0] start;
    logic [11:0] index;
    logic [3:0]  desc;
    logic        hist;
  } fields_t;

  typedef struct packed {
    logic [CARRIER_BITS-1:0] carrier;
    logic                    finish;
    fields_t                 fields;
  } slot_t;

  typedef struct packed {
    logic [CARRIER_BITS-1:0] carrier;
    logic                    finish;
    logic                    hist;
    logic [12:0]             lock;
    fields_t                 fields;
  } late_t;

  // slot position, bit k set in cycle k of a slot
  logic [LAST_CYCLE:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_CYCLE-1:1], slot_start};
    end
  end

  // port 2 read, cycle 2
  logic [CARRIER_BITS-1:0] token_carrier;
  logic [11:0]             round;
  logic                    round_frame_valid;

  always_ff @(posedge clk) begin
    token_carrier <= slot_carrier;
    if (valid[1]) begin
      rd2_carrier <= token_carrier;
    end
    if (valid[2]) begin
      round <= slot_round;
      round_frame_valid <= slot_frame_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd2_en <= 1'b0;
    end else begin
      rd2_en <= valid[1];
    end
  end

  assign rd2_update = rd2_en;

  // control group arrives, cycle 4
  logic [CARRIER_BITS-1:0] read_carrier;
  fields_t                 read_fields;
  logic                    arrival_clock;

  ctr_clock_gate u_arrival_gate (
    .clk(clk),
    .enable(valid[3]),
    .scan_mode(scan_mode),
    .gclk(arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    read_carrier <= rd2_carrier;
    read_fields.state <= rd2_entry.control.state;
    read_fields.mod8 <= rd2_entry.control.mod8;
    read_fields.count <= rd2_entry.control.count;
    read_fields.start <= rd2_entry.control.start;
    read_fields.index <= rd2_entry.control.index;
    read_fields.desc <= rd2_entry.control.desc;
    read_fields.hist <= rd2_entry.control.hist;
  end

  // what this slot is
  logic burst_start;
  logic in_preamble;
  logic in_data;
  logic last_preamble;
  logic last_data;

  assign burst_start = read_fields.state == STATE_WAIT && round_frame_valid && round == read_fields.start;
  assign in_preamble = read_fields.state == STATE_PREAMBLE;
  assign in_data = read_fields.state == STATE_DATA;
  assign last_preamble = in_preamble && read_fields.index == 12'(PREAMBLE_SYMBOLS - 1);
  assign last_data = in_data && read_fields.index == read_fields.count - 1'b1;

  // descriptor fetch and acquisition request, cycle 5
  logic       read_request;
  logic [7:0] read_address;
  logic       acquire_request;
  logic [5:0] acquire_request_index;
  logic       start_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      acquire_slot <= 1'b0;
    end else begin
      read_request <= valid[4] && read_fields.state == STATE_IDLE;
      acquire_slot <= valid[5];
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {read_carrier, read_fields.desc};
    start_now <= burst_start;
    acquire_request <= burst_start || in_preamble;
    acquire_request_index <= burst_start ? 6'd0 : read_fields.index[5:0];
  end

  // state step in cycle 5, when the round register already holds the next slot's round
  slot_t decided;

  always_comb begin
    decided.carrier = read_carrier;
    decided.finish = (last_preamble && read_fields.count == '0) || last_data;
    decided.fields = read_fields;
    if (start_now) begin
      decided.fields.state = STATE_PREAMBLE;
      decided.fields.index = 12'd1;
    end else if (last_preamble) begin
      decided.fields.state = (read_fields.count == '0) ? STATE_IDLE : STATE_DATA;
      decided.fields.index = '0;
    end else if (last_data) begin
      decided.fields.state = STATE_IDLE;
      decided.fields.index = read_fields.index + 1'b1;
    end else if (in_preamble || in_data) begin
      decided.fields.index = read_fields.index + 1'b1;
    end
  end

  // stages 1 to 4 load in cycles 5, 7, 9 and 11, the later ones in 13 to 19
  slot_t      stage [1:4];
  late_t      late [5:8];
  logic [8:1] stage_clock;
  logic       fetch;
  logic       consume;
  slot_t      fetched;

  for (genvar j = 1; j <= 8; j++) begin : g_gate
    ctr_clock_gate u_gate (
      .clk(clk),
      .enable(valid[3 + 2 * j]),
      .scan_mode(scan_mode),
      .gclk(stage_clock[j])
    );
  end

  always_ff @(posedge stage_clock[1]) begin
    fetch <= read_fields.state == STATE_IDLE;
    acquire <= acquire_request;
    acquire_index <= acquire_request_index;
  end

  // descriptor taken, cycle 7
  assign consume = fetch && descriptor_read_data[63];

  always_comb begin
    fetched = stage[1];
    if (consume) begin
      fetched.fields.state = STATE_WAIT;
      fetched.fields.mod8 = descriptor_read_data[62];
      fetched.fields.start = descriptor_read_data[23:12];
      fetched.fields.count = descriptor_read_data[11:0];
      fetched.fields.desc = stage[1].fields.desc + 1'b1;
    end
  end

  for (genvar j = 1; j <= 4; j++) begin : g_stage
    slot_t held;

    if (j == 1) begin : g_decided
      always_ff @(posedge stage_clock[j]) begin
        held <= decided;
      end
    end else if (j == 2) begin : g_fetched
      always_ff @(posedge stage_clock[j]) begin
        held <= fetched;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[j]) begin
        held <= stage[j - 1];
      end
    end

    assign stage[j] = held;
  end

  // the consumed word goes back in cycle 8, or in cycle 9 when another slot's fetch holds cycle 8
  logic        write_pending;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (valid[7] && consume) begin
      write_pending <= 1'b1;
    end else if (!read_request) begin
      write_pending <= 1'b0;
    end
  end

  // a write still pending from the slot before has gone out by cycle 6
  always_ff @(posedge stage_clock[2]) begin
    write_address <= {stage[1].carrier, stage[1].fields.desc};
    write_data <= {1'b0, descriptor_read_data[62:0]};
  end

  // A host write to the row between the fetch's read and its write-back would be lost, so the
  // memory stays busy for a register write to that row until the write-back is pending.
  // Other register accesses take any cycle that the fetch leaves free.
  logic [2:1] fetch_in_flight;
  logic [7:0] fetch_row [2:1];
  logic [2:1] row_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_in_flight <= '0;
    end else begin
      fetch_in_flight <= {fetch_in_flight[1], read_request};
    end
  end

  always_ff @(posedge clk) begin
    fetch_row[1] <= read_address;
    fetch_row[2] <= fetch_row[1];
  end

  always_comb begin
    for (int k = 1; k <= 2; k++) begin
      row_held[k] = fetch_in_flight[k] && fetch_row[k] == port_address;
    end
  end

  assign descriptor_busy = read_request || write_pending || (port_write && |row_held);
  assign descriptor_enable = read_request || write_pending;
  assign descriptor_write = !read_request;
  assign descriptor_address = read_request ? read_address : write_address;
  assign descriptor_write_data = write_data;

  // history flag from the timing loop, cycle 13
  late_t merged;

  always_comb begin
    merged.carrier = stage[4].carrier;
    merged.finish = stage[4].finish;
    merged.hist = stage[4].fields.hist || clamp;
    merged.lock = timing_lock[15:3];
    merged.fields = stage[4].fields;
    merged.fields.hist = !stage[4].finish && (stage[4].fields.hist || clamp);
  end

  for (genvar j = 5; j <= 8; j++) begin : g_late
    late_t held;

    if (j == 5) begin : g_merged
      always_ff @(posedge stage_clock[j]) begin
        held <= merged;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[j]) begin
        held <= late[j - 1];
      end
    end

    assign late[j] = held;
  end

  // write-back across to the register file, cycle 21
  assign write_next = valid[20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr2_en <= 1'b0;
    end else begin
      wr2_en <= valid[20];
    end
  end

  always_ff @(posedge clk) begin
    wr2_carrier <= late[8].carrier;
    wr2_state <= late[8].fields.state;
    wr2_mod8 <= late[8].fields.mod8;
    wr2_count <= late[8].fields.count;
    wr2_start <= late[8].fields.start;
    wr2_index <= late[8].fields.index;
    wr2_desc <= late[8].fields.desc;
    wr2_hist <= late[8].fields.hist;
  end

  // result record, written in cycle 24 once the carrier loop has its lock average
  logic                    record_clock;
  logic                    record_finish;
  logic [CARRIER_BITS-1:0] record_carrier;
  logic                    record_hist;
  logic                    record_mod8;
  logic [11:0]             record_count;
  logic [3:0]              record_desc;
  logic [12:0]             record_lock;
  logic [15:0]             record_seed;

  ctr_clock_gate u_record_gate (
    .clk(clk),
    .enable(valid[21]),
    .scan_mode(scan_mode),
    .gclk(record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_finish <= late[8].finish;
    record_carrier <= late[8].carrier;
    record_hist <= late[8].hist;
    record_mod8 <= late[8].fields.mod8;
    record_count <= late[8].fields.count;
    record_desc <= late[8].fields.desc;
    record_lock <= late[8].lock;
    record_seed <= seed_phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_enable <= 1'b0;
    end else begin
      result_enable <= valid[LAST_CYCLE] && record_finish;
    end
  end

  always_ff @(posedge clk) begin
    result_address <= {record_carrier, record_desc - 1'b1};
    result_write_data <= {1'b1, record_hist, record_mod8, record_carrier, record_count,
                          record_seed, carrier_lock, record_lock};
  end

endmodule
