// Register port driver

`timescale 1ns/1ps

module wse_tb_csr (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        csr_req,
  output logic        csr_we,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  import wse_tb_pkg::*;

  localparam int ACCESS_LIMIT = 4000;

  bit active;
  bit ack_phase;
  logic previous_ack;
  logic previous_req;
  int reg_reset_cycles;
  int ack_rises;
  int core_reset_edges;

  // Times of the last access, for the tests of resets across it
  realtime request_time;
  realtime ack_time;
  int accesses;

  initial begin
    csr_req = 0;
    csr_we = 0;
    csr_addr = '0;
    csr_wdata = '0;
    active = 0;
    ack_phase = 0;
    previous_ack = 0;
    previous_req = 0;
    reg_reset_cycles = 0;
    ack_rises = 0;
    core_reset_edges = 0;
    request_time = 0;
    ack_time = 0;
    accesses = 0;
  end

  // One four-phase access, driven on falling edges and sampled on rising ones
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done, input bit at_once = 0);
    int waited;
    done = 0;
    read_data = '0;

    // Present the request now, or at the next edge
    if (at_once) begin
      csr_we = write;
      csr_addr = address;
      csr_wdata = data;
      csr_req = 1'b1;
    end else begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        return;
      end
      csr_we = write;
      csr_addr = address;
      csr_wdata = data;
      csr_req = 1'b1;
    end
    active = 1;
    ack_phase = 0;
    ack_rises = 0;
    request_time = $realtime;
    accesses++;

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        @(negedge reg_clk);
        csr_req = 1'b0;
        active = 0;
        return;
      end
      if (csr_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited == ACCESS_LIMIT) begin
        fail($sformatf("no csr_ack for the access to 0x%02h", address));
        @(negedge reg_clk);
        csr_req = 1'b0;
        active = 0;
        return;
      end
    end
    ack_time = $realtime;
    ack_phase = 1;
    read_data = csr_rdata;
    @(negedge reg_clk);
    csr_req = 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        active = 0;
        ack_phase = 0;
        return;
      end
      if (csr_ack !== 1'b1) begin
        break;
      end
      if (csr_rdata !== read_data) begin
        fail($sformatf("csr_rdata changed while csr_ack was high (0x%02h)", address));
      end
      waited++;
      if (waited == ACCESS_LIMIT) begin
        fail($sformatf("csr_ack stuck high after the access to 0x%02h", address));
        active = 0;
        ack_phase = 0;
        return;
      end
    end
    active = 0;
    ack_phase = 0;
    done = 1;
  endtask

  // Check the handshake
  always @(posedge reg_clk) begin
    reg_reset_cycles = reg_rst_n ? 0 : reg_reset_cycles + 1;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (reg_reset_acted && core_reset_edges > REG_RESET_GRACE && csr_ack === 1'b1 && previous_ack !== 1'b1) begin
      fail("csr_ack rose while the core reset had been asserted for several reg_clk cycles");
    end
    if (reg_reset_acted && reg_reset_cycles > REG_RESET_GRACE && csr_ack !== 1'b0) begin
      fail("csr_ack not low during the register reset");
    end
    if (reg_reset_acted && reg_rst_n && csr_ack === 1'b1 && previous_ack !== 1'b1) begin
      ack_rises++;
      if (!active) begin
        fail("csr_ack rose with no access in progress");
      end else if (ack_rises > 1) begin
        fail("csr_ack rose twice in one access");
      end
    end
    if (reg_reset_acted && reg_rst_n && previous_ack === 1'b1 && csr_ack !== 1'b1 && previous_req === 1'b1) begin
      fail("csr_ack fell while csr_req was still high");
    end
    previous_ack = csr_ack;
    previous_req = csr_req;
  end

endmodule
