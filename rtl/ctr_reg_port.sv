module ctr_reg_port
  import ctr_pkg::*;
(
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  input  logic                    scan_mode,

  input  logic                    clk,
  input  logic                    rst_n,

  output logic                    rf_request,
  output logic [CARRIER_BITS-1:0] rf_carrier,
  input  logic                    rf_grant,
  input  entry_t                  rf_entry,
  input  logic                    rf_write_free,
  input  logic [3:0]              rf_ack,
  input  logic                    rf_snoop,
  input  acquisition_group_t      rf_snoop_data,
  output logic                    rf_write,
  output acquisition_group_t      rf_write_data,

  output logic                    mem_request,
  output logic [2:0]              mem_select,
  output logic                    mem_write,
  output logic [7:0]              mem_address,
  output logic [63:0]             mem_write_data,
  input  logic                    mem_grant,
  input  logic [63:0]             mem_read_data,

  input  logic                    tag_mismatch,
  input  logic                    frame_valid,
  input  logic [9:0]              queue_level,
  output logic                    tag_mismatch_clear
);

  localparam logic [31:0] ID_VALUE = 32'h534E_4354;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_QUEUE_LEVEL = 12'h003;
  localparam logic [11:0] ADDRESS_SEED_PHASE = 12'h010;
  localparam logic [11:0] ADDRESS_SEED_FREQ = 12'h011;
  localparam logic [11:0] ADDRESS_SEED_POST = 12'h012;

  localparam logic [2:0] SELECT_DESCRIPTOR = 3'd0;
  localparam logic [2:0] SELECT_RESULT = 3'd1;
  localparam logic [2:0] SELECT_PREAMBLE = 3'd2;

  logic port_request;
  logic request_seen;
  logic core_ack;
  logic ack_seen;
  logic core_idle;
  logic idle_seen;

  // register-port side
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACK,
    PORT_RELEASE
  } port_state_t;

  port_state_t port_state;
  logic        launch;
  logic [11:0] held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] core_read_data;

  ctr_sync u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(core_ack),
    .q(ack_seen)
  );

  ctr_sync u_idle_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(core_idle),
    .q(idle_seen)
  );

  // a new request waits for the core to report idle with its acknowledge low, which also covers
  // the first access after either reset
  assign launch = (port_state == PORT_IDLE) && reg_req && idle_seen && !ack_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      port_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (launch) begin
            port_request <= 1'b1;
            port_state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (ack_seen) begin
            reg_ack <= 1'b1;
            port_state <= PORT_ACK;
          end
        end
        PORT_ACK: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            port_request <= 1'b0;
            port_state <= PORT_RELEASE;
          end
        end
        PORT_RELEASE: begin
          if (!ack_seen) begin
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // holding registers keep their values through either reset
  logic held_clock;

  ctr_clock_gate u_held_gate (
    .clk(reg_clk),
    .enable(launch),
    .scan_mode(scan_mode),
    .gclk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_address <= reg_addr;
    held_write <= reg_write;
    held_wdata <= reg_wdata;
  end

  // the reset clears the read data behind the closed gate
  logic rdata_load;
  logic rdata_clock;

  assign rdata_load = port_state == PORT_REQUEST && ack_seen && !held_write;

  ctr_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(rdata_load),
    .scan_mode(scan_mode),
    .gclk(rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_read_data;
    end
  end

  // core side
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_RF_WAIT,
    CORE_RF_DATA,
    CORE_RF_POST,
    CORE_MEM_WAIT,
    CORE_MEM_DATA,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  core_state_t core_next;
  logic [11:0] access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [1:0]  wait_count;

  ctr_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(port_request),
    .q(request_seen)
  );

  logic access_clock;

  ctr_clock_gate u_access_gate (
    .clk(clk),
    .enable(core_state == CORE_IDLE && request_seen),
    .scan_mode(scan_mode),
    .gclk(access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_address <= held_address;
    access_write <= held_write;
    access_wdata <= held_wdata;
  end

  // address decode
  logic                    is_local;
  logic                    is_entry;
  logic                    is_descriptor;
  logic                    is_result;
  logic                    is_preamble;
  logic                    is_seed_post;
  logic [CARRIER_BITS-1:0] entry_carrier;
  logic [4:0]              entry_word;
  logic [CARRIER_BITS-1:0] post_carrier;
  logic                    high_half;

  assign is_local = access_address[11:9] == 3'b000;
  assign is_entry = access_address[11:9] == 3'b001;
  assign is_descriptor = access_address[11:9] == 3'b010;
  assign is_result = access_address[11:9] == 3'b011;
  assign is_preamble = access_address[11] && (access_address[10:9] != 2'b11);
  assign is_seed_post = access_address == ADDRESS_SEED_POST;
  assign entry_carrier = access_address[8:5];
  assign entry_word = access_address[4:0];
  assign post_carrier = access_wdata[CARRIER_BITS-1:0];
  assign high_half = access_address[0];

  logic entry_read;
  logic post_write;
  logic memory_read;
  logic memory_write;

  assign entry_read = is_entry && !access_write && (entry_carrier < CARRIER_BITS'(CARRIERS));
  assign post_write = is_seed_post && access_write && (post_carrier < CARRIER_BITS'(CARRIERS));
  assign memory_read = (is_descriptor || is_result || is_preamble) && !access_write;
  // a high-half write to a descriptor row writes the whole row, and one to a result row clears
  // it (from release 1.1); one term serves the whole memory window, so that the clear adds no
  // load to the low address bit
  assign memory_write = (is_descriptor || is_result) && access_write && high_half;

  // queue throttle, sticky until a STATUS write clears it (from release 2.3)
  logic throttle_seen;
  logic throttle_clear;
  logic throttled;

  assign throttle_clear = (core_state == CORE_DECODE) && access_write
                          && (access_address == ADDRESS_STATUS) && access_wdata[2];

  // The almost-full level is registered once, so that the bit reads 1 from the cycle in which
  // the input unit's held copy of the flag lowers in_ready. A set wins over a clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      throttle_seen <= 1'b0;
      throttled <= 1'b0;
    end else begin
      throttle_seen <= queue_level >= 10'(QUEUE_WORDS - QUEUE_MARGIN);
      throttled <= throttle_seen || (throttled && !throttle_clear);
    end
  end

  // local registers
  logic [23:0] seed_phase;
  logic [23:0] seed_freq;
  logic [31:0] descriptor_low;
  logic [31:0] local_data;

  always_comb begin
    case (access_address)
      ADDRESS_ID: local_data = ID_VALUE;
      ADDRESS_CONFIG: local_data = {18'd0, 6'(PREAMBLE_SYMBOLS), 4'd0, 4'(CARRIERS)};
      ADDRESS_STATUS: local_data = {29'd0, throttled, frame_valid, tag_mismatch};
      ADDRESS_QUEUE_LEVEL: local_data = {22'd0, queue_level};
      ADDRESS_SEED_PHASE: local_data = {8'd0, seed_phase};
      ADDRESS_SEED_FREQ: local_data = {{8{seed_freq[23]}}, seed_freq};
      default: local_data = '0;
    endcase
  end

  assign tag_mismatch_clear = (core_state == CORE_DECODE) && access_write
                              && (access_address == ADDRESS_STATUS) && access_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_phase <= '0;
      seed_freq <= '0;
    end else if (core_state == CORE_DECODE && access_write) begin
      if (access_address == ADDRESS_SEED_PHASE) begin
        seed_phase <= access_wdata[23:0];
      end
      if (access_address == ADDRESS_SEED_FREQ) begin
        seed_freq <= access_wdata[23:0];
      end
    end
  end

  logic descriptor_clock;

  ctr_clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(core_state == CORE_DECODE && is_descriptor && access_write && !high_half),
    .scan_mode(scan_mode),
    .gclk(descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    descriptor_low <= access_wdata;
  end

  // entry field by register map word
  logic [31:0] entry_data;

  always_comb begin
    case (entry_word)
      5'd0: entry_data = 32'(rf_entry.timing.mu);
      5'd1: entry_data = 32'(rf_entry.timing.base);
      5'd2: entry_data = 32'(rf_entry.timing.tint);
      5'd3: entry_data = 32'(rf_entry.timing.prev_i);
      5'd4: entry_data = 32'(rf_entry.timing.prev_q);
      5'd5: entry_data = 32'(rf_entry.timing.tlock);
      5'd8: entry_data = 32'(rf_entry.carrier.phase);
      5'd9: entry_data = 32'(rf_entry.carrier.freq);
      5'd10: entry_data = 32'(rf_entry.carrier.clock);
      5'd11: entry_data = 32'(rf_entry.carrier.ack);
      5'd16: entry_data = 32'(rf_entry.control.state);
      5'd17: entry_data = 32'(rf_entry.control.mod8);
      5'd18: entry_data = 32'(rf_entry.control.count);
      5'd19: entry_data = 32'(rf_entry.control.start);
      5'd20: entry_data = 32'(rf_entry.control.index);
      5'd21: entry_data = 32'(rf_entry.control.desc);
      5'd22: entry_data = 32'(rf_entry.control.hist);
      5'd23: entry_data = 32'(rf_entry.acquisition.acq_first);
      5'd24: entry_data = 32'(rf_entry.acquisition.acq_prev);
      5'd25: entry_data = 32'(rf_entry.acquisition.acq_sum_a);
      5'd26: entry_data = 32'(rf_entry.acquisition.acq_sum_d);
      5'd27: entry_data = 32'(rf_entry.acquisition.seed_phase);
      5'd28: entry_data = 32'(rf_entry.acquisition.seed_freq);
      5'd29: entry_data = 32'(rf_entry.acquisition.seq);
      default: entry_data = '0;
    endcase
  end

  // seed post
  // A post reads the entry when it is granted and writes the acquisition group in the first
  // cycle after that with port 2's write register free. While it waits, the fields that it
  // writes back unchanged follow every slot write-back of that group to its carrier.
  typedef struct packed {
    logic [3:0]         seq;
    logic signed [20:0] acq_sum_d;
    logic signed [20:0] acq_sum_a;
    logic [15:0]        acq_prev;
    logic [15:0]        acq_first;
  } post_fields_t;

  logic               post_load;
  logic               post_clock;
  post_fields_t       post_source;
  post_fields_t       post_held;
  acquisition_group_t post_group;

  assign post_load = is_seed_post && ((core_state == CORE_RF_DATA) || (core_state == CORE_RF_POST && rf_snoop));

  always_comb begin
    if (core_state == CORE_RF_DATA) begin
      post_source = '{rf_entry.acquisition.seq, rf_entry.acquisition.acq_sum_d, rf_entry.acquisition.acq_sum_a,
                      rf_entry.acquisition.acq_prev, rf_entry.acquisition.acq_first};
    end else begin
      post_source = '{rf_snoop_data.seq, rf_snoop_data.acq_sum_d, rf_snoop_data.acq_sum_a,
                      rf_snoop_data.acq_prev, rf_snoop_data.acq_first};
    end
  end

  ctr_clock_gate u_post_gate (
    .clk(clk),
    .enable(post_load),
    .scan_mode(scan_mode),
    .gclk(post_clock)
  );

  always_ff @(posedge post_clock) begin
    post_held <= post_source;
  end

  always_comb begin
    post_group = rf_entry.acquisition;
    if (core_state == CORE_RF_POST) begin
      post_group.seq = post_held.seq;
      post_group.acq_sum_d = post_held.acq_sum_d;
      post_group.acq_sum_a = post_held.acq_sum_a;
      post_group.acq_prev = post_held.acq_prev;
      post_group.acq_first = post_held.acq_first;
    end
  end

  // rf_ack is the acknowledge that the carrier's last port-1 read will leave
  always_comb begin
    rf_write_data = post_group;
    rf_write_data.seed_phase = seed_phase;
    rf_write_data.seed_freq = seed_freq;
    if (post_group.seq == rf_ack + 4'd1) begin
      rf_write_data.seq = rf_ack + 4'd2;
    end else begin
      rf_write_data.seq = rf_ack + 4'd1;
    end
  end

  assign rf_write = (core_state == CORE_RF_DATA || core_state == CORE_RF_POST) && is_seed_post && rf_write_free;
  assign rf_carrier = is_seed_post ? post_carrier : entry_carrier;
  assign rf_request = (core_state == CORE_RF_WAIT) && request_seen;

  // memory access
  always_comb begin
    if (is_descriptor) begin
      mem_select = SELECT_DESCRIPTOR;
    end else if (is_result) begin
      mem_select = SELECT_RESULT;
    end else begin
      mem_select = SELECT_PREAMBLE + 3'(access_address[10:9]);
    end
  end

  assign mem_request = (core_state == CORE_MEM_WAIT) && request_seen;
  assign mem_write = access_write;
  assign mem_address = access_address[8:1];
  assign mem_write_data = {access_wdata, descriptor_low};

  // access sequence
  logic [31:0] memory_half;

  always_comb begin
    if (!high_half) begin
      memory_half = mem_read_data[31:0];
    end else if (is_preamble) begin
      memory_half = {16'd0, mem_read_data[47:32]};
    end else begin
      memory_half = mem_read_data[63:32];
    end
  end

  always_comb begin
    core_next = core_state;
    case (core_state)
      CORE_IDLE: begin
        if (request_seen) begin
          core_next = CORE_DECODE;
        end
      end
      CORE_DECODE: begin
        if (entry_read || post_write) begin
          core_next = CORE_RF_WAIT;
        end else if (memory_read || memory_write) begin
          core_next = CORE_MEM_WAIT;
        end else begin
          core_next = CORE_ACK;
        end
      end
      CORE_RF_WAIT: begin
        if (rf_grant) begin
          core_next = CORE_RF_DATA;
        end
      end
      CORE_RF_DATA: begin
        if (is_seed_post && !rf_write_free) begin
          core_next = CORE_RF_POST;
        end else begin
          core_next = CORE_ACK;
        end
      end
      CORE_RF_POST: begin
        if (rf_write_free) begin
          core_next = CORE_ACK;
        end
      end
      CORE_MEM_WAIT: begin
        if (mem_grant && access_write) begin
          core_next = CORE_ACK;
        end else if (mem_grant) begin
          core_next = CORE_MEM_DATA;
        end
      end
      CORE_MEM_DATA: begin
        if (wait_count == '0) begin
          core_next = CORE_ACK;
        end
      end
      CORE_ACK: begin
        if (!request_seen) begin
          core_next = CORE_IDLE;
        end
      end
      default: begin
        core_next = CORE_IDLE;
      end
    endcase

    // an access whose request has fallen is dropped without an acknowledge
    if (!request_seen && core_state != CORE_IDLE) begin
      core_next = CORE_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      core_idle <= 1'b0;
      wait_count <= '0;
    end else begin
      core_state <= core_next;
      core_ack <= core_next == CORE_ACK;
      core_idle <= core_next == CORE_IDLE && !request_seen;
      if (core_state == CORE_MEM_WAIT) begin
        wait_count <= 2'(MEMORY_READ_LATENCY - 1);
      end else if (core_state == CORE_MEM_DATA) begin
        wait_count <= wait_count - 2'd1;
      end
    end
  end

  // read data held for the register-port side
  logic        local_load;
  logic        entry_load;
  logic        memory_load;
  logic [31:0] read_next;
  logic        read_clock;

  assign local_load = core_state == CORE_DECODE && !access_write && !entry_read && !memory_read;
  assign entry_load = core_state == CORE_RF_DATA && !is_seed_post;
  assign memory_load = core_state == CORE_MEM_DATA && wait_count == '0;

  always_comb begin
    if (local_load) begin
      read_next = is_local ? local_data : '0;
    end else if (entry_load) begin
      read_next = entry_data;
    end else begin
      read_next = memory_half;
    end
  end

  ctr_clock_gate u_read_gate (
    .clk(clk),
    .enable(local_load || entry_load || memory_load),
    .scan_mode(scan_mode),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    core_read_data <= read_next;
  end

endmodule
