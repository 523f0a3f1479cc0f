// AXI4-Lite master, west side
`timescale 1ns/1ps

module axil_master (
  input  logic        core_clk,
  input  logic        axil_clk,
  input  int          axil_cycle,

  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 400;

  // Response delay in AXI cycles before bready or rready rises
  int response_delay = 0;

  // Offset of the write data against the address, in AXI cycles (negative: data first)
  int data_offset = 0;

  // Raised by the testbench to abandon a transfer at a reset
  bit abort = 0;

  // Sample numbers of the last handshakes, for the feedthrough checks
  int aw_accept_cycle;
  int w_accept_cycle;
  int ar_accept_cycle;
  int b_first_cycle;
  int r_first_cycle;

  // Requests and readies are gated by abort, so that a reset drops them at once
  logic aw_request;
  logic w_request;
  logic b_accept;
  logic ar_request;
  logic r_accept;

  assign awvalid = aw_request && !abort;
  assign wvalid = w_request && !abort;
  assign bready = b_accept && !abort;
  assign arvalid = ar_request && !abort;
  assign rready = r_accept && !abort;

  // Busy flag, so that only one thread drives each channel
  bit write_busy = 0;
  bit read_busy = 0;

  initial begin
    awaddr = '0;
    awprot = '0;
    aw_request = 1'b0;
    wdata = '0;
    wstrb = '0;
    w_request = 1'b0;
    b_accept = 1'b0;
    araddr = '0;
    arprot = '0;
    ar_request = 1'b0;
    r_accept = 1'b0;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL axil master: %s", reason);
    $finish;
  endtask

  // Move to the drive point of the current AXI cycle
  task automatic drive_point();
    @(negedge core_clk);
  endtask

  task automatic clear_write();
    aw_request = 1'b0;
    w_request = 1'b0;
    b_accept = 1'b0;
    write_busy = 0;
  endtask

  task automatic clear_read();
    ar_request = 1'b0;
    r_accept = 1'b0;
    read_busy = 0;
  endtask

  // Drop a request after its handshake. The address and data lines are then changed, since the slave
  // may sample them only in the handshake cycle.
  task automatic release_aw(input logic [11:0] address);
    aw_request = 1'b0;
    awaddr = {address[11:10], 10'($urandom)};
    awprot = 3'($urandom);
  endtask

  task automatic release_w();
    w_request = 1'b0;
    wdata = $urandom;
    wstrb = 4'($urandom);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input logic [2:0] protection, input bit start_now,
                       output logic [1:0] response, output bit completed);
    bit aw_done;
    bit w_done;
    int waited;
    int lead;

    while (write_busy) @(posedge axil_clk);
    write_busy = 1;
    completed = 0;
    response = 2'bxx;

    // Present address and data, either may lead
    if (!start_now) begin
      @(posedge axil_clk);
      drive_point();
    end
    aw_done = 0;
    w_done = 0;
    lead = data_offset;
    if (lead <= 0) begin
      wdata = data;
      wstrb = strobe;
      w_request = 1'b1;
    end
    if (lead >= 0) begin
      awaddr = address;
      awprot = protection;
      aw_request = 1'b1;
    end
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge axil_clk);
      if (abort) begin
        clear_write();
        return;
      end
      if (bvalid === 1'b1)
        fail($sformatf("bvalid before the write to 0x%03h was accepted", address));
      if (aw_request && awready === 1'b1 && !aw_done) begin
        aw_done = 1;
        aw_accept_cycle = axil_cycle;
      end
      if (w_request && wready === 1'b1 && !w_done) begin
        w_done = 1;
        w_accept_cycle = axil_cycle;
      end
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("write to 0x%03h not accepted", address));
      drive_point();
      if (aw_done && aw_request)
        release_aw(address);
      if (w_done && w_request)
        release_w();
      if (waited == (lead < 0 ? -lead : lead)) begin
        if (!aw_request && !aw_done) begin
          awaddr = address;
          awprot = protection;
          aw_request = 1'b1;
        end
        if (!w_request && !w_done) begin
          wdata = data;
          wstrb = strobe;
          w_request = 1'b1;
        end
      end
    end

    // Collect the response
    waited = 0;
    b_first_cycle = -1;
    forever begin
      if (waited >= response_delay)
        b_accept = 1'b1;
      @(posedge axil_clk);
      if (abort) begin
        clear_write();
        return;
      end
      if (bvalid === 1'b1 && b_first_cycle < 0)
        b_first_cycle = axil_cycle;
      if (bvalid === 1'b1 && b_accept)
        break;
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("no write response from 0x%03h", address));
      drive_point();
    end
    response = bresp;
    drive_point();
    b_accept = 1'b0;
    completed = 1;
    write_busy = 0;
  endtask

  // Handshake cycles of an overlapped pair of writes
  int first_b_cycle;
  int second_aw_cycle;
  int second_w_cycle;

  // Offer a second write as soon as the first has both handshakes, before its response. The second
  // address leads its data by second_lead cycles (negative: data first), and bready stays high.
  task automatic write_overlapped(input logic [11:0] first_address, input logic [31:0] first_data,
                                  input logic [11:0] second_address, input logic [31:0] second_data,
                                  input int second_lead,
                                  output logic [1:0] first_response, output logic [1:0] second_response);
    bit aw_done;
    bit w_done;
    bit first_done;
    int waited;
    int lag;

    while (write_busy) @(posedge axil_clk);
    write_busy = 1;
    @(posedge axil_clk);
    drive_point();

    // Present the first write
    awaddr = first_address;
    awprot = 3'b000;
    aw_request = 1'b1;
    wdata = first_data;
    wstrb = 4'hF;
    w_request = 1'b1;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge axil_clk);
      if (aw_request && awready === 1'b1)
        aw_done = 1;
      if (w_request && wready === 1'b1)
        w_done = 1;
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("write to 0x%03h not accepted", first_address));
      drive_point();
      if (aw_done && aw_request)
        release_aw(first_address);
      if (w_done && w_request)
        release_w();
    end

    // Present the second write at once
    b_accept = 1'b1;
    lag = second_lead < 0 ? -second_lead : second_lead;
    if (second_lead >= 0) begin
      awaddr = second_address;
      aw_request = 1'b1;
    end
    if (second_lead <= 0) begin
      wdata = second_data;
      wstrb = 4'hF;
      w_request = 1'b1;
    end
    aw_done = 0;
    w_done = 0;
    first_done = 0;
    waited = 0;
    forever begin
      @(posedge axil_clk);
      if (aw_request && awready === 1'b1 && !aw_done) begin
        aw_done = 1;
        second_aw_cycle = axil_cycle;
      end
      if (w_request && wready === 1'b1 && !w_done) begin
        w_done = 1;
        second_w_cycle = axil_cycle;
      end
      if (bvalid === 1'b1) begin
        if (first_done) begin
          if (!(aw_done && w_done))
            fail($sformatf("write to 0x%03h answered before its handshakes", second_address));
          second_response = bresp;
          break;
        end
        first_response = bresp;
        first_b_cycle = axil_cycle;
        first_done = 1;
      end
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("no response to the write to 0x%03h", first_done ? second_address : first_address));
      drive_point();
      if (aw_done && aw_request)
        release_aw(second_address);
      if (w_done && w_request)
        release_w();
      if (waited == lag && !aw_done && !aw_request) begin
        awaddr = second_address;
        aw_request = 1'b1;
      end
      if (waited == lag && !w_done && !w_request) begin
        wdata = second_data;
        wstrb = 4'hF;
        w_request = 1'b1;
      end
    end
    drive_point();
    b_accept = 1'b0;
    write_busy = 0;
  endtask

  task automatic read(input logic [11:0] address, input logic [2:0] protection, input bit start_now,
                      output logic [31:0] data, output logic [1:0] response, output bit completed);
    int waited;

    while (read_busy) @(posedge axil_clk);
    read_busy = 1;
    completed = 0;
    data = 'x;
    response = 2'bxx;

    // Present the address
    if (!start_now) begin
      @(posedge axil_clk);
      drive_point();
    end
    araddr = address;
    arprot = protection;
    ar_request = 1'b1;
    waited = 0;
    forever begin
      @(posedge axil_clk);
      if (abort) begin
        clear_read();
        return;
      end
      if (rvalid === 1'b1)
        fail($sformatf("rvalid before the read of 0x%03h was accepted", address));
      if (arready === 1'b1)
        break;
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("read of 0x%03h not accepted", address));
    end
    ar_accept_cycle = axil_cycle;
    drive_point();
    ar_request = 1'b0;
    araddr = {address[11:10], 10'($urandom)};
    arprot = 3'($urandom);

    // Collect the data
    waited = 0;
    r_first_cycle = -1;
    forever begin
      if (waited >= response_delay)
        r_accept = 1'b1;
      @(posedge axil_clk);
      if (abort) begin
        clear_read();
        return;
      end
      if (rvalid === 1'b1 && r_first_cycle < 0)
        r_first_cycle = axil_cycle;
      if (rvalid === 1'b1 && r_accept)
        break;
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("no read data from 0x%03h", address));
      drive_point();
    end
    data = rdata;
    response = rresp;
    drive_point();
    r_accept = 1'b0;
    completed = 1;
    read_busy = 0;
  endtask

endmodule
