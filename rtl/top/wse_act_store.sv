// Activation store

module wse_act_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            s_axis_act_tvalid,
  output logic            s_axis_act_tready,
  input  logic [255:0]    s_axis_act_tdata,
  input  logic            s_axis_act_tlast,
  input  logic            job_start,
  input  logic            job_abort,
  input  logic            job_reuse,
  input  logic [6:0]      job_cblocks,
  input  logic [3:0]      act_credit,
  output logic [3:0]      act_valid,
  output logic [3:0][63:0] act_data,
  output logic            loaded,
  output logic            active_valid,
  output logic            err_overrun
);

  // Buffer state
  // The buffer select has three copies: one for control, one per buffer's
  // write gate and one for the read data mux, which loads it heavily.
  logic       active;
  logic       read_upper;
  logic [1:0] write_buffer;
  logic       swap;
  logic       accept;
  logic       write_beat;
  logic [9:0] load_count;
  logic [9:0] count_on_accept;
  logic       loaded_next;
  logic       dropping;
  logic       dropping_next;

  assign swap        = job_start & !job_reuse;
  assign accept      = s_axis_act_tvalid & s_axis_act_tready;
  assign write_beat  = accept & !load_count[9] & !job_abort & !dropping;
  assign loaded_next = !job_abort & !swap & (loaded | (accept & s_axis_act_tlast & !dropping));

  // A load is in progress when a beat has been taken since the last tlast,
  // start swap or abort (load_count is not zero), or when a beat without
  // tlast is taken in the abort's own cycle. An abort then drops the rest of
  // that load: every beat up to and including its tlast beat is taken and
  // not written, and the beat after it begins a new load.
  always_comb begin
    if (job_abort) begin
      dropping_next = (dropping | (load_count != 10'd0) | accept) & !(accept & s_axis_act_tlast);
    end else if (accept & s_axis_act_tlast) begin
      dropping_next = 1'b0;
    end else begin
      dropping_next = dropping;
    end
  end

  // Prepare the count of an accepted beat, so that the late accept only loads it
  always_comb begin
    if (s_axis_act_tlast) begin
      count_on_accept = 10'd0;
    end else if (load_count[9]) begin
      count_on_accept = load_count;
    end else begin
      count_on_accept = load_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_upper   <= 1'b0;
      write_buffer <= 2'b10;
    end else if (swap) begin
      read_upper   <= !read_upper;
      write_buffer <= ~write_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active            <= 1'b0;
      active_valid      <= 1'b0;
      loaded            <= 1'b0;
      load_count        <= 10'd0;
      s_axis_act_tready <= 1'b0;
      err_overrun       <= 1'b0;
      dropping          <= 1'b0;
    end else begin
      loaded            <= loaded_next;
      s_axis_act_tready <= !loaded_next;
      err_overrun       <= accept & load_count[9] & !job_abort;
      dropping          <= dropping_next;
      if (swap) begin
        active       <= !active;
        active_valid <= 1'b1;
      end
      if (job_abort || swap || dropping) begin
        load_count <= 10'd0;
      end else if (accept) begin
        load_count <= count_on_accept;
      end
    end
  end

  // Write data next to each buffer's SRAMs
  // Beat i goes to SRAM pair i mod 2 of the inactive buffer at address i/2,
  // activations 16i to 16i+7 to the even SRAM of the pair.
  logic [255:0] write_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_write
    logic         write_clk;
    logic [255:0] data;

    wse_clock_gate u_write_gate (
      .clk          (clk),
      .enable       (write_beat & write_buffer[b]),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      data <= s_axis_act_tdata;
    end

    assign write_data[b] = data;
  end

  // Quiet period after a start or an abort
  // Sends stop in the cycle of the pulse itself. The streams then clear
  // their state for eight cycles from a flag of its own, to keep the counter
  // off that wide clear.
  logic [3:0] quiet;
  logic       quiet_active;
  logic       streaming;
  logic       stream_enable;
  logic [1:0] phase;
  logic [6:0] cblocks;

  assign stream_enable = streaming & !job_start & !job_abort & !quiet_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet        <= 4'd0;
      quiet_active <= 1'b0;
      streaming    <= 1'b0;
      phase        <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
      if (job_start || job_abort) begin
        quiet        <= 4'd8;
        quiet_active <= 1'b1;
      end else if (quiet != 4'd0) begin
        quiet        <= quiet - 4'd1;
        quiet_active <= quiet != 4'd1;
      end
      if (job_abort) begin
        streaming <= 1'b0;
      end else if (job_start) begin
        streaming <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      cblocks <= job_cblocks;
    end
  end

  // Read streams
  logic [3:0]        issue;
  logic [3:0][7:0]   read_address;
  logic [3:0]        word_valid;
  logic [3:0][127:0] position_data;
  logic [3:0]        credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
    end else begin
      credit_return <= act_credit;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stream
    wse_act_stream #(
      .SLICE (2'(s))
    ) u_stream (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .restart       (quiet_active),
      .enable        (stream_enable),
      .cblocks       (cblocks),
      .issue         (issue[s]),
      .address       (read_address[s]),
      .word_valid    (word_valid[s]),
      .position_data (position_data),
      .credit_return (credit_return[s]),
      .act_valid     (act_valid[s]),
      .act_data      (act_data[s])
    );
  end

  // SRAM input registers
  // Position j of the active buffer serves stream (j - phase) mod 4 in this
  // cycle. Its word reaches the position's output register three edges later.
  logic [7:0]      sram_ce;
  logic [7:0]      sram_we;
  logic [7:0][7:0] sram_address;
  logic [3:0]      read_stage1;
  logic [3:0]      read_stage2;
  logic [3:0]      read_stage3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce     <= 8'd0;
      sram_we     <= 8'd0;
      read_stage1 <= 4'd0;
      read_stage2 <= 4'd0;
      read_stage3 <= 4'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if ((k / 4) == int'(active)) begin
          sram_ce[k] <= issue[2'(k) - phase];
          sram_we[k] <= 1'b0;
        end else begin
          sram_ce[k] <= write_beat & (load_count[0] == 1'((k % 4) / 2));
          sram_we[k] <= 1'b1;
        end
      end
      for (int j = 0; j < 4; j++) begin
        read_stage1[j] <= issue[2'(j) - phase];
      end
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if ((k / 4) == int'(active)) begin
        sram_address[k] <= read_address[2'(k) - phase];
      end else begin
        sram_address[k] <= load_count[8:1];
      end
    end
  end

  // SRAMs and their output registers
  logic [127:0] read_data [8];

  for (genvar k = 0; k < 8; k++) begin : g_sram
    logic [127:0] sram_rdata;
    logic         read_clk;
    logic [127:0] data;

    wse_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce[k]),
      .we    (sram_we[k]),
      .addr  (sram_address[k]),
      .wdata (write_data[k / 4][128 * ((k % 4) % 2) +: 128]),
      .rdata (sram_rdata)
    );

    // The SRAM output goes straight into this register
    wse_clock_gate u_read_gate (
      .clk          (clk),
      .enable       (read_stage2[k % 4] & (active == 1'(k / 4))),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= sram_rdata;
    end

    assign read_data[k] = data;
  end

  // Hand the landed words to their streams
  // A word read for stream s in phase f lands in phase f + 3, so it sits at
  // position s + phase + 1 of the active buffer.
  logic [3:0][1:0] source;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      position_data[j] = read_upper ? read_data[4 + j] : read_data[j];
    end
    for (int s = 0; s < 4; s++) begin
      source[s]     = 2'(s) + phase + 2'd1;
      word_valid[s] = read_stage3[source[s]];
    end
  end

endmodule
