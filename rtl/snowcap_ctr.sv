module snowcap_ctr
  import ctr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [3:0]  in_carrier,
  input  logic        in_frame,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched after the floorplan
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic memory_block;
  logic port_rst_n;

  ctr_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_n),
    .mem_block(memory_block)
  );

  ctr_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(port_rst_n),
    .mem_block()
  );

  // input stage
  logic                    almost_full;
  logic                    slot_start;
  logic [CARRIER_BITS-1:0] slot_carrier;
  logic [11:0]             slot_round;
  logic                    slot_frame_valid;
  sample_t [HISTORY-1:0]   snapshot;
  logic                    capture;
  logic [5:0]              capture_index;
  logic                    capture_write;
  logic [1:0]              capture_memory;
  logic [7:0]              capture_row;
  logic [47:0]             capture_data;
  logic                    tag_mismatch;
  logic                    tag_mismatch_clear;
  logic                    frame_valid;

  ctr_input u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_i(in_i),
    .in_q(in_q),
    .in_carrier(in_carrier),
    .in_frame(in_frame),
    .almost_full(almost_full),
    .slot_start(slot_start),
    .slot_carrier(slot_carrier),
    .slot_round(slot_round),
    .slot_frame_valid(slot_frame_valid),
    .snapshot(snapshot),
    .capture(capture),
    .capture_index(capture_index),
    .capture_write(capture_write),
    .capture_memory(capture_memory),
    .capture_row(capture_row),
    .capture_data(capture_data),
    .tag_mismatch_clear(tag_mismatch_clear),
    .tag_mismatch(tag_mismatch),
    .frame_valid(frame_valid)
  );

  // timing loop and interpolator
  logic                    rd0_en;
  logic                    rd0_update;
  logic [CARRIER_BITS-1:0] rd0_carrier;
  entry_t                  rd0_entry;
  logic                    wr0_en;
  logic [CARRIER_BITS-1:0] wr0_carrier;
  timing_group_t           wr0_data;
  logic                    farrow_load;
  logic [2:0]              farrow_base;
  logic [15:0]             farrow_mu;
  logic signed [13:0]      interpolant_i;
  logic signed [13:0]      interpolant_q;
  logic                    clamp;
  logic [15:0]             timing_lock;

  ctr_timing_loop u_timing_loop (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .slot_start(slot_start),
    .slot_carrier(slot_carrier),
    .slot_round(slot_round),
    .slot_frame_valid(slot_frame_valid),
    .rd0_en(rd0_en),
    .rd0_update(rd0_update),
    .rd0_carrier(rd0_carrier),
    .rd0_entry(rd0_entry),
    .farrow_load(farrow_load),
    .farrow_base(farrow_base),
    .farrow_mu(farrow_mu),
    .interpolant_i(interpolant_i),
    .interpolant_q(interpolant_q),
    .capture(capture),
    .capture_index(capture_index),
    .wr0_en(wr0_en),
    .wr0_carrier(wr0_carrier),
    .wr0_data(wr0_data),
    .clamp(clamp),
    .timing_lock(timing_lock)
  );

  ctr_farrow u_farrow (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .load(farrow_load),
    .snapshot(snapshot),
    .base(farrow_base),
    .mu(farrow_mu),
    .interpolant_i(interpolant_i),
    .interpolant_q(interpolant_q)
  );

  // carrier loop, derotator and converter
  logic                    rd1_en;
  logic                    rd1_update;
  logic [CARRIER_BITS-1:0] rd1_carrier;
  entry_t                  rd1_entry;
  logic                    wr1_en;
  logic [CARRIER_BITS-1:0] wr1_carrier;
  carrier_group_t          wr1_data;
  logic                    derotator_valid;
  logic [23:0]             derotator_phase;
  logic                    converter_valid;
  logic signed [13:0]      converter_x;
  logic signed [13:0]      converter_y;
  logic [15:0]             angle;
  logic [13:0]             magnitude;
  logic                    push;
  logic [31:0]             push_data;
  logic                    acquire_slot;
  logic                    acquire;

  ctr_carrier_loop u_carrier_loop (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .slot_start(slot_start),
    .slot_carrier(slot_carrier),
    .rd1_en(rd1_en),
    .rd1_update(rd1_update),
    .rd1_carrier(rd1_carrier),
    .rd1_entry(rd1_entry),
    .slot_valid(derotator_valid),
    .phase(derotator_phase),
    .angle(angle),
    .magnitude(magnitude),
    .push(push),
    .push_data(push_data),
    .wr1_en(wr1_en),
    .wr1_carrier(wr1_carrier),
    .wr1_data(wr1_data)
  );

  ctr_derotator u_derotator (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .slot_valid(derotator_valid),
    .acquire_slot(acquire_slot),
    .acquire(acquire),
    .phase(derotator_phase),
    .interpolant_i(interpolant_i),
    .interpolant_q(interpolant_q),
    .converter_valid(converter_valid),
    .converter_x(converter_x),
    .converter_y(converter_y)
  );

  ctr_rect_to_polar u_converter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .valid(converter_valid),
    .x(converter_x),
    .y(converter_y),
    .angle(angle),
    .magnitude(magnitude)
  );

  // burst control and acquisition share port 2
  logic                    slot_rd2_en;
  logic                    slot_rd2_update;
  logic [CARRIER_BITS-1:0] slot_rd2_carrier;
  entry_t                  rd2_entry;
  logic [5:0]              acquire_index;
  logic                    descriptor_enable;
  logic                    descriptor_write;
  logic                    descriptor_busy;
  logic [7:0]              descriptor_address;
  logic [63:0]             descriptor_write_data;
  logic [63:0]             descriptor_read_data;
  logic                    mem_write;
  logic [7:0]              mem_address;
  logic                    result_enable;
  logic [7:0]              result_address;
  logic [63:0]             result_write_data;
  logic [63:0]             result_read_data;
  logic                    slot_wr2_next;
  logic                    slot_wr2_en;
  logic [CARRIER_BITS-1:0] slot_wr2_carrier;
  control_group_t          slot_control;
  acquisition_group_t      slot_acquisition;
  logic                    slot_acquired;
  logic [15:0]             record_seed_phase;

  ctr_burst_control u_burst_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .slot_start(slot_start),
    .slot_carrier(slot_carrier),
    .slot_round(slot_round),
    .slot_frame_valid(slot_frame_valid),
    .rd2_en(slot_rd2_en),
    .rd2_update(slot_rd2_update),
    .rd2_carrier(slot_rd2_carrier),
    .rd2_entry(rd2_entry),
    .acquire_slot(acquire_slot),
    .acquire(acquire),
    .acquire_index(acquire_index),
    .descriptor_enable(descriptor_enable),
    .descriptor_write(descriptor_write),
    .descriptor_address(descriptor_address),
    .descriptor_write_data(descriptor_write_data),
    .descriptor_busy(descriptor_busy),
    .descriptor_read_data(descriptor_read_data),
    .port_write(mem_write),
    .port_address(mem_address),
    .clamp(clamp),
    .timing_lock(timing_lock),
    .seed_phase(record_seed_phase),
    .carrier_lock(wr1_data.clock),
    .result_enable(result_enable),
    .result_address(result_address),
    .result_write_data(result_write_data),
    .write_next(slot_wr2_next),
    .wr2_en(slot_wr2_en),
    .wr2_carrier(slot_wr2_carrier),
    .wr2_state(slot_control.state),
    .wr2_mod8(slot_control.mod8),
    .wr2_count(slot_control.count),
    .wr2_start(slot_control.start),
    .wr2_index(slot_control.index),
    .wr2_desc(slot_control.desc),
    .wr2_hist(slot_control.hist)
  );

  ctr_acquisition u_acquisition (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .slot(acquire_slot),
    .acquire(acquire),
    .acquire_index(acquire_index),
    .rd1_entry(rd1_entry),
    .angle(angle),
    .acq_first(slot_acquisition.acq_first),
    .acq_prev(slot_acquisition.acq_prev),
    .acq_sum_a(slot_acquisition.acq_sum_a),
    .acq_sum_d(slot_acquisition.acq_sum_d),
    .seed_phase(slot_acquisition.seed_phase),
    .seed_freq(slot_acquisition.seed_freq),
    .seq(slot_acquisition.seq),
    .acquired(slot_acquired)
  );

  // Register-port access to port 2. The read is granted in a cycle with no slot read and no slot
  // update of that carrier in flight, where a write-back in the same cycle counts as done. A seed
  // post then writes in the first cycle with no slot write-back and no update of its carrier in
  // flight.
  logic                    rf_request;
  logic [CARRIER_BITS-1:0] rf_carrier;
  logic                    rf_grant;
  logic                    rf_write;
  acquisition_group_t      rf_write_data;
  logic [CARRIER_BITS-1:0] rf_granted_carrier;
  logic [CARRIERS-1:0]     port2_busy;
  logic                    rf_busy;
  logic                    rf_in_flight;
  logic                    rf_write_free;
  logic                    rf_snoop;
  logic [3:0]              rf_ack;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port2_busy <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (slot_rd2_en && slot_rd2_carrier == CARRIER_BITS'(c)) begin
          port2_busy[c] <= 1'b1;
        end else if (slot_wr2_en && slot_wr2_carrier == CARRIER_BITS'(c)) begin
          port2_busy[c] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    rf_busy = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (rf_carrier == CARRIER_BITS'(c)) begin
        rf_busy = port2_busy[c];
      end
    end
  end

  assign rf_in_flight = rf_busy && !(slot_wr2_en && slot_wr2_carrier == rf_carrier);
  assign rf_grant = rf_request && !slot_rd2_en && !rf_in_flight;
  assign rf_write_free = !slot_wr2_en && !rf_busy;
  assign rf_snoop = slot_acquired && slot_wr2_carrier == rf_carrier;

  // The carrier loop writes back as ack the seq that its port-1 read saw. A seed post takes
  // that value at once, so that its new seq differs from an ack still in flight.
  logic                    rd1_taken;
  logic [CARRIER_BITS-1:0] rd1_taken_carrier;
  logic [3:0]              ack_due [CARRIERS];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd1_taken <= 1'b0;
      rd1_taken_carrier <= '0;
    end else begin
      rd1_taken <= rd1_en;
      rd1_taken_carrier <= rd1_carrier;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        ack_due[c] <= '0;
      end
    end else if (rd1_taken) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (rd1_taken_carrier == CARRIER_BITS'(c)) begin
          ack_due[c] <= rd1_entry.acquisition.seq;
        end
      end
    end
  end

  always_comb begin
    rf_ack = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (rf_carrier == CARRIER_BITS'(c)) begin
        rf_ack = ack_due[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rf_grant) begin
      rf_granted_carrier <= rf_carrier;
    end
  end

  // register file
  logic                    rd2_en;
  logic                    rd2_update;
  logic [CARRIER_BITS-1:0] rd2_carrier;
  logic                    wr2_en;
  logic [CARRIER_BITS-1:0] wr2_carrier;
  logic                    wr2_acquisition;
  acquisition_group_t      wr2_acquisition_data;

  // every slot writes the control group back, and an acquiring slot or a seed post the
  // acquisition group
  assign rd2_en = slot_rd2_en || rf_grant;
  assign rd2_update = slot_rd2_update;
  assign rd2_carrier = slot_rd2_en ? slot_rd2_carrier : rf_carrier;
  assign wr2_en = slot_wr2_en || rf_write;
  assign wr2_carrier = slot_wr2_en ? slot_wr2_carrier : rf_granted_carrier;
  assign wr2_acquisition = slot_acquired || rf_write;
  assign wr2_acquisition_data = slot_wr2_en ? slot_acquisition : rf_write_data;

  port2_writer: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    !(slot_wr2_en && rf_write) && (!slot_acquired || slot_wr2_en))
    else $error("port 2 written by a slot and the register port at once, or by acquisition alone");

  ctr_regfile u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rd0_en(rd0_en),
    .rd0_update(rd0_update),
    .rd0_carrier(rd0_carrier),
    .rd0_entry(rd0_entry),
    .rd1_en(rd1_en),
    .rd1_update(rd1_update),
    .rd1_carrier(rd1_carrier),
    .rd1_entry(rd1_entry),
    .rd2_en(rd2_en),
    .rd2_update(rd2_update),
    .rd2_carrier(rd2_carrier),
    .rd2_entry(rd2_entry),
    .wr0_en(wr0_en),
    .wr0_carrier(wr0_carrier),
    .wr0_data(wr0_data),
    .wr1_en(wr1_en),
    .wr1_carrier(wr1_carrier),
    .wr1_data(wr1_data),
    .wr2_en(wr2_en),
    .wr2_carrier(wr2_carrier),
    .wr2_control(slot_wr2_en),
    .wr2_control_data(slot_control),
    .wr2_acquisition(wr2_acquisition),
    .wr2_acquisition_data(wr2_acquisition_data),
    .seed_carrier(slot_wr2_carrier),
    .seed_phase_high(record_seed_phase)
  );

  // the seed posted in a preamble's last slot must land before the carrier's next port 1 read,
  // which is any port 1 read of that carrier less than 15 cycles before the write-back
  localparam int SEED_DISTANCE = 15;

  logic seed_written;

  assign seed_written = slot_acquired && slot_control.state == STATE_DATA && slot_control.index == '0;

  for (genvar d = 1; d < SEED_DISTANCE; d++) begin : g_seed_deadline
    seed_deadline: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      !(seed_written && $past(rd1_en, d) && $past(rd1_carrier, d) == slot_wr2_carrier))
      else $error("seed for carrier %0d written after its next port 1 read", slot_wr2_carrier);
  end

  // register port and its memory accesses, which wait for a cycle the core leaves free
  logic        mem_request;
  logic [2:0]  mem_select;
  logic [63:0] mem_write_data;
  logic        mem_grant;
  logic [63:0] mem_read_data;
  logic [9:0]  queue_level;
  logic        core_memory_busy;
  logic [4:0]  port_access;
  logic [2:0]  read_select [MEMORY_READ_LATENCY];

  always_comb begin
    case (mem_select)
      3'd0: core_memory_busy = descriptor_busy;
      3'd1: core_memory_busy = result_enable;
      3'd2: core_memory_busy = capture_write && capture_memory == 2'd0;
      3'd3: core_memory_busy = capture_write && capture_memory == 2'd1;
      3'd4: core_memory_busy = capture_write && capture_memory == 2'd2;
      default: core_memory_busy = 1'b0;
    endcase
  end

  // no grant while the memory block signal is high, so that an access is made after a core
  // reset and not lost at its start (from release 1.1)
  assign mem_grant = mem_request && !core_memory_busy && !memory_block;

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      port_access[m] = mem_grant && mem_select == 3'(m);
    end
  end

  // from release 1.1: the register port gets no memory grant while the memory block signal is
  // high, since the macro's enables are held off then and the access would be acknowledged
  // without being made
  grant_blocked: assert property (@(posedge clk) !(mem_grant === 1'b1 && memory_block === 1'b1))
    else $error("register port granted a memory access while the memories are blocked");

  always_ff @(posedge clk) begin
    read_select[0] <= mem_select;
    for (int d = 1; d < MEMORY_READ_LATENCY; d++) begin
      read_select[d] <= read_select[d - 1];
    end
  end

  ctr_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(port_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_mode(scan_mode),
    .clk(clk),
    .rst_n(core_rst_n),
    .rf_request(rf_request),
    .rf_carrier(rf_carrier),
    .rf_grant(rf_grant),
    .rf_entry(rd2_entry),
    .rf_write_free(rf_write_free),
    .rf_ack(rf_ack),
    .rf_snoop(rf_snoop),
    .rf_snoop_data(slot_acquisition),
    .rf_write(rf_write),
    .rf_write_data(rf_write_data),
    .mem_request(mem_request),
    .mem_select(mem_select),
    .mem_write(mem_write),
    .mem_address(mem_address),
    .mem_write_data(mem_write_data),
    .mem_grant(mem_grant),
    .mem_read_data(mem_read_data),
    .tag_mismatch(tag_mismatch),
    .frame_valid(frame_valid),
    .queue_level(queue_level),
    .tag_mismatch_clear(tag_mismatch_clear)
  );

  // memories
  logic [47:0] preamble_read_data [3];
  logic [2:0]  capture_target;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      capture_target[m] = capture_write && capture_memory == 2'(m);
    end
  end

  ctr_sram_256x64 u_descriptor_mem (
    .clk(clk),
    .scan_mode(scan_mode),
    .block(memory_block),
    .enable(descriptor_enable || port_access[0]),
    .write(descriptor_enable ? descriptor_write : mem_write),
    .address(descriptor_enable ? descriptor_address : mem_address),
    .write_data(descriptor_enable ? descriptor_write_data : mem_write_data),
    .read_data(descriptor_read_data)
  );

  ctr_sram_256x64 u_result_mem (
    .clk(clk),
    .scan_mode(scan_mode),
    .block(memory_block),
    .enable(result_enable || port_access[1]),
    .write(result_enable || mem_write),
    .address(result_enable ? result_address : mem_address),
    // a register write to a result row writes zeros, the row's clear (from release 1.1)
    .write_data(result_enable ? result_write_data : 64'd0),
    .read_data(result_read_data)
  );

  ctr_sram_256x48 u_preamble_mem0 (
    .clk(clk),
    .scan_mode(scan_mode),
    .block(memory_block),
    .enable(capture_target[0] || port_access[2]),
    .write(capture_target[0] || mem_write),
    .address(capture_target[0] ? capture_row : mem_address),
    .write_data(capture_target[0] ? capture_data : mem_write_data[47:0]),
    .read_data(preamble_read_data[0])
  );

  ctr_sram_256x48 u_preamble_mem1 (
    .clk(clk),
    .scan_mode(scan_mode),
    .block(memory_block),
    .enable(capture_target[1] || port_access[3]),
    .write(capture_target[1] || mem_write),
    .address(capture_target[1] ? capture_row : mem_address),
    .write_data(capture_target[1] ? capture_data : mem_write_data[47:0]),
    .read_data(preamble_read_data[1])
  );

  ctr_sram_256x48 u_preamble_mem2 (
    .clk(clk),
    .scan_mode(scan_mode),
    .block(memory_block),
    .enable(capture_target[2] || port_access[4]),
    .write(capture_target[2] || mem_write),
    .address(capture_target[2] ? capture_row : mem_address),
    .write_data(capture_target[2] ? capture_data : mem_write_data[47:0]),
    .read_data(preamble_read_data[2])
  );

  always_comb begin
    case (read_select[MEMORY_READ_LATENCY-1])
      3'd0: mem_read_data = descriptor_read_data;
      3'd1: mem_read_data = result_read_data;
      3'd2: mem_read_data = {16'd0, preamble_read_data[0]};
      3'd3: mem_read_data = {16'd0, preamble_read_data[1]};
      3'd4: mem_read_data = {16'd0, preamble_read_data[2]};
      default: mem_read_data = '0;
    endcase
  end

  // output queue
  ctr_symbol_queue u_symbol_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .block(memory_block),
    .push(push),
    .push_data(push_data),
    .almost_full(almost_full),
    .level(queue_level),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

endmodule
