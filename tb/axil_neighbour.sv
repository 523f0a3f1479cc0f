// East neighbour, instances 1 to 3
`timescale 1ns/1ps

module axil_neighbour (
  input  logic        axil_clk,
  input  int          axil_cycle,
  input  logic        aresetn,

  input  logic [11:0] awaddr,
  input  logic [2:0]  awprot,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [11:0] araddr,
  input  logic [2:0]  arprot,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready
);

  // This offset answers SLVERR, to show that the response code is passed west
  localparam logic [9:0] ERROR_OFFSET = 10'h3FC;

  // Response latency in AXI cycles, silence, and requests left waiting
  int latency = 1;
  bit silent = 0;
  int late_delay = 0;
  bit stall = 0;

  // Observations for the testbench
  int write_requests = 0;
  int read_requests = 0;
  int aw_first_cycle = -1;
  int w_first_cycle = -1;
  int ar_first_cycle = -1;
  int b_accept_cycle = -1;
  int r_accept_cycle = -1;
  logic [11:0] last_awaddr;
  logic [2:0]  last_awprot;
  logic [31:0] last_wdata;
  logic [3:0]  last_wstrb;
  logic [11:0] last_araddr;
  logic [2:0]  last_arprot;

  logic [31:0] store [int];

  // Judge nothing until the forwarded reset has been seen low once, since the
  // netlist can start from any state
  bit armed = 0;

  bit aw_held, w_held, ar_held;
  logic [11:0] write_address;
  logic [11:0] read_address;
  int write_countdown, read_countdown;
  bit aw_seen_previous, w_seen_previous, ar_seen_previous;
  logic [11:0] waiting_awaddr;
  logic [31:0] waiting_wdata;
  logic [11:0] waiting_araddr;

  function automatic logic [31:0] pattern(input logic [11:0] address);
    return {4'hE, 2'b00, address[11:10], 8'h5A, 4'h0, address} ^ {address[11:10], 30'h0};
  endfunction

  function automatic logic [31:0] word_at(input logic [11:0] address);
    if (store.exists(int'(address)))
      return store[int'(address)];
    return pattern(address);
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL east neighbour: %s", reason);
    $finish;
  endtask

  always @(posedge axil_clk) begin
    if (aresetn === 1'b0)
      armed = 1;
    if (aresetn !== 1'b1 || !armed) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      bresp <= 2'b00;
      rresp <= 2'b00;
      rdata <= '0;
      aw_held = 0;
      w_held = 0;
      ar_held = 0;
      aw_seen_previous = 0;
      w_seen_previous = 0;
      ar_seen_previous = 0;
    end else begin
      // Waiting requests hold until taken
      if (aw_seen_previous && (awvalid !== 1'b1 || awaddr !== waiting_awaddr))
        fail("m_axil_awvalid or awaddr changed before the handshake");
      if (w_seen_previous && (wvalid !== 1'b1 || wdata !== waiting_wdata))
        fail("m_axil_wvalid or wdata changed before the handshake");
      if (ar_seen_previous && (arvalid !== 1'b1 || araddr !== waiting_araddr))
        fail($sformatf("m_axil_arvalid or araddr changed before the handshake (cycle %0d, valid %b, address %03h then %03h)", axil_cycle, arvalid, waiting_araddr, araddr));
      waiting_awaddr = awaddr;
      waiting_wdata = wdata;
      waiting_araddr = araddr;

      // Note the first cycle of each request
      if (awvalid === 1'b1 && !aw_seen_previous)
        aw_first_cycle = axil_cycle;
      if (wvalid === 1'b1 && !w_seen_previous)
        w_first_cycle = axil_cycle;
      if (arvalid === 1'b1 && !ar_seen_previous)
        ar_first_cycle = axil_cycle;
      aw_seen_previous = awvalid === 1'b1 && awready !== 1'b1;
      w_seen_previous = wvalid === 1'b1 && wready !== 1'b1;
      ar_seen_previous = arvalid === 1'b1 && arready !== 1'b1;

      // Take write address and data
      if (awvalid === 1'b1 && awready) begin
        if (aw_held || bvalid)
          fail("a second write address was forwarded before the first response");
        aw_held = 1;
        write_address = awaddr;
        last_awaddr = awaddr;
        last_awprot = awprot;
        write_requests++;
      end
      if (wvalid === 1'b1 && wready) begin
        if (w_held || bvalid)
          fail("a second write data beat was forwarded before the first response");
        w_held = 1;
        last_wdata = wdata;
        last_wstrb = wstrb;
        write_countdown = silent ? late_delay : latency;
      end
      if (aw_held && w_held && !bvalid && (!silent || late_delay > 0)) begin
        if (write_countdown <= 0) begin
          logic [31:0] word;
          word = word_at(write_address);
          for (int i = 0; i < 4; i++)
            if (last_wstrb[i])
              word[8*i +: 8] = last_wdata[8*i +: 8];
          store[int'(write_address)] = word;
          bvalid <= 1'b1;
          bresp <= write_address[9:0] == ERROR_OFFSET ? 2'b10 : 2'b00;
          aw_held = 0;
          w_held = 0;
        end
        write_countdown--;
      end
      if (bvalid && bready === 1'b1) begin
        bvalid <= 1'b0;
        b_accept_cycle = axil_cycle;
      end

      // Take read address
      if (arvalid === 1'b1 && arready) begin
        if (ar_held || rvalid)
          fail("a second read address was forwarded before the first response");
        ar_held = 1;
        read_address = araddr;
        last_araddr = araddr;
        last_arprot = arprot;
        read_requests++;
        read_countdown = silent ? late_delay : latency;
      end
      if (ar_held && !rvalid && (!silent || late_delay > 0)) begin
        if (read_countdown <= 0) begin
          rvalid <= 1'b1;
          rdata <= word_at(read_address);
          rresp <= read_address[9:0] == ERROR_OFFSET ? 2'b10 : 2'b00;
          ar_held = 0;
        end
        read_countdown--;
      end
      if (rvalid && rready === 1'b1) begin
        rvalid <= 1'b0;
        r_accept_cycle = axil_cycle;
      end

      awready <= !stall;
      wready <= !stall;
      arready <= !stall;
    end
  end

endmodule
