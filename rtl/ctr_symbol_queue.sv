module ctr_symbol_queue
  import ctr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        block,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        almost_full,
  output logic [9:0]  level,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data
);

  localparam int ROW_BITS = 8;
  localparam int WORD_BITS = ROW_BITS + 1;
  localparam int BUFFER_WORDS = 4;

  // memory m writes in the cycles with phase == m and reads in the others, so each macro sees
  // at most one write and one read in any two cycles and they never meet
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // write staging
  logic                 staged;
  logic [31:0]          staged_data;
  logic [WORD_BITS-1:0] write_word;
  logic                 write_now;

  assign write_now = staged && (phase == write_word[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (push) begin
      staged <= 1'b1;
    end else if (write_now) begin
      staged <= 1'b0;
    end
  end

  logic staged_clock;

  ctr_clock_gate u_staged_gate (
    .clk(clk),
    .enable(push),
    .scan_mode(scan_mode),
    .gclk(staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_data <= push_data;
  end

  // read issue
  logic [WORD_BITS-1:0] read_word;
  logic [WORD_BITS:0]   stored_words;
  logic [1:0]           in_flight;
  logic [2:0]           buffer_count;
  logic                 read_now;

  assign read_now = (stored_words != '0) && (phase != read_word[0])
                    && (3'(in_flight) + buffer_count + 3'(out_valid) < 3'(BUFFER_WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      read_word <= '0;
      stored_words <= '0;
    end else begin
      if (write_now) begin
        write_word <= write_word + 1'b1;
      end
      if (read_now) begin
        read_word <= read_word + 1'b1;
      end
      stored_words <= stored_words + (WORD_BITS + 1)'(write_now) - (WORD_BITS + 1)'(read_now);
    end
  end

  // memories
  logic                write_mem0;
  logic                write_mem1;
  logic                read_mem0;
  logic                read_mem1;
  logic [ROW_BITS-1:0] row_mem0;
  logic [ROW_BITS-1:0] row_mem1;
  logic [31:0]         read_data_mem0;
  logic [31:0]         read_data_mem1;

  assign write_mem0 = write_now && !write_word[0];
  assign write_mem1 = write_now && write_word[0];
  assign read_mem0 = read_now && !read_word[0];
  assign read_mem1 = read_now && read_word[0];
  assign row_mem0 = write_mem0 ? write_word[WORD_BITS-1:1] : read_word[WORD_BITS-1:1];
  assign row_mem1 = write_mem1 ? write_word[WORD_BITS-1:1] : read_word[WORD_BITS-1:1];

  ctr_sram_256x32 u_queue_mem0 (
    .clk(clk),
    .scan_mode(scan_mode),
    .block(block),
    .enable(write_mem0 || read_mem0),
    .write(write_mem0),
    .address(row_mem0),
    .write_data(staged_data),
    .read_data(read_data_mem0)
  );

  ctr_sram_256x32 u_queue_mem1 (
    .clk(clk),
    .scan_mode(scan_mode),
    .block(block),
    .enable(write_mem1 || read_mem1),
    .write(write_mem1),
    .address(row_mem1),
    .write_data(staged_data),
    .read_data(read_data_mem1)
  );

  // read return after the memory latency
  logic [MEMORY_READ_LATENCY-1:0] return_valid;
  logic [MEMORY_READ_LATENCY-1:0] return_memory;
  logic                           arrive;
  logic [31:0]                    arrive_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_memory <= '0;
    end else begin
      return_valid <= {return_valid[MEMORY_READ_LATENCY-2:0], read_now};
      return_memory <= {return_memory[MEMORY_READ_LATENCY-2:0], read_word[0]};
    end
  end

  assign arrive = return_valid[MEMORY_READ_LATENCY-1];
  assign arrive_data = return_memory[MEMORY_READ_LATENCY-1] ? read_data_mem1 : read_data_mem0;

  always_comb begin
    in_flight = '0;
    for (int stage = 0; stage < MEMORY_READ_LATENCY; stage++) begin
      in_flight = in_flight + 2'(return_valid[stage]);
    end
  end

  // buffer ahead of the output register
  logic [31:0] buffer [BUFFER_WORDS];
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic        load_output;

  // The output register is loaded only while it is empty, so that a word taken with out_ready
  // high is followed by an idle cycle and the decoder gets at most one word every two cycles.
  assign load_output = (buffer_count != '0) && !out_valid;

  // one gate a word, opened by the arrival of its word
  for (genvar w = 0; w < BUFFER_WORDS; w++) begin : g_buffer
    logic        word_clock;
    logic [31:0] word;

    ctr_clock_gate u_gate (
      .clk(clk),
      .enable(arrive && buffer_tail == 2'(w)),
      .scan_mode(scan_mode),
      .gclk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= arrive_data;
    end

    assign buffer[w] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (arrive) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (load_output) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + 3'(arrive) - 3'(load_output);
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_output) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // the reset clears the data behind the closed gate
  logic output_clock;

  ctr_clock_gate u_output_gate (
    .clk(clk),
    .enable(load_output),
    .scan_mode(scan_mode),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= buffer[buffer_head];
    end
  end

  // occupancy
  logic pop;

  assign pop = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= level + 10'(push) - 10'(pop);
    end
  end

  assign almost_full = level >= 10'(QUEUE_WORDS - QUEUE_MARGIN);

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (!(push && staged && !write_now))
        else $error("push while the staged word waits for its memory");
      assert (!(write_now && stored_words >= (WORD_BITS + 1)'(QUEUE_WORDS)))
        else $error("symbol queue overflow");
    end
  end
`endif

endmodule
