// AXI4-Lite feedthrough slice

module axil_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        scan_en,
  input  logic [1:0]  inst_id,

  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [11:0] m_axil_awaddr,
  output logic [2:0]  m_axil_awprot,
  output logic        m_axil_awvalid,
  input  logic        m_axil_awready,
  output logic [31:0] m_axil_wdata,
  output logic [3:0]  m_axil_wstrb,
  output logic        m_axil_wvalid,
  input  logic        m_axil_wready,
  input  logic [1:0]  m_axil_bresp,
  input  logic        m_axil_bvalid,
  output logic        m_axil_bready,
  output logic [11:0] m_axil_araddr,
  output logic [2:0]  m_axil_arprot,
  output logic        m_axil_arvalid,
  input  logic        m_axil_arready,
  input  logic [31:0] m_axil_rdata,
  input  logic [1:0]  m_axil_rresp,
  input  logic        m_axil_rvalid,
  output logic        m_axil_rready,

  output logic        reg_write,
  output logic [9:0]  reg_write_offset,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strb,
  output logic [9:0]  reg_read_offset,
  input  logic [31:0] reg_read_data,
  output logic        forward_timeout
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam logic [5:0] TIMEOUT_LAST = 6'd63;

  typedef enum logic [2:0] {
    W_IDLE,
    W_DATA,
    W_LOCAL,
    W_FORWARD,
    W_RESPOND
  } write_state_t;

  typedef enum logic [1:0] {
    R_IDLE,
    R_LOCAL,
    R_FORWARD,
    R_RESPOND
  } read_state_t;

  write_state_t write_state;
  write_state_t write_state_next;
  read_state_t  read_state;
  read_state_t  read_state_next;

  logic forward_enabled;
  logic forward_enabled_next;
  logic write_timeout;
  logic read_timeout;

  // Clear the port registers from the reset pin as well as from the reset register, so that every ready and valid
  // on the pins is already low in the first cycle of the registered reset.
  logic port_clear;

  assign port_clear = ~rst_n | ~rst_pin_n;

  // Write address routing at the west handshake
  logic aw_take;
  logic aw_forward;
  logic aw_local;
  logic write_route_forward;
  logic write_route_local;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign aw_forward = (s_axil_awaddr[11:10] > inst_id) & forward_enabled;
  assign aw_local = s_axil_awaddr[11:10] == inst_id;

  // Forwarded write address
  logic        aw_forward_clk;
  logic [11:0] aw_forward_addr;
  logic [2:0]  aw_forward_prot;

  clock_gate u_aw_forward_gate (
    .clk         (clk),
    .enable      (aw_take & aw_forward),
    .test_enable (scan_en),
    .gated_clk   (aw_forward_clk)
  );

  always_ff @(posedge aw_forward_clk) begin
    aw_forward_addr <= s_axil_awaddr;
    aw_forward_prot <= s_axil_awprot;
  end

  // Local write offset
  logic       aw_local_clk;
  logic [9:0] aw_local_offset;

  clock_gate u_aw_local_gate (
    .clk         (clk),
    .enable      (aw_take & aw_local),
    .test_enable (scan_en),
    .gated_clk   (aw_local_clk)
  );

  always_ff @(posedge aw_local_clk) begin
    aw_local_offset <= s_axil_awaddr[9:0];
  end

  // Write data, taken after its address so that its route is known
  logic        w_take;
  logic        w_forward_clk;
  logic        w_local_clk;
  logic [31:0] w_forward_data;
  logic [3:0]  w_forward_strb;
  logic [31:0] w_local_data;
  logic [3:0]  w_local_strb;

  assign w_take = s_axil_wvalid & s_axil_wready;

  clock_gate u_w_forward_gate (
    .clk         (clk),
    .enable      (w_take & write_route_forward),
    .test_enable (scan_en),
    .gated_clk   (w_forward_clk)
  );

  always_ff @(posedge w_forward_clk) begin
    w_forward_data <= s_axil_wdata;
    w_forward_strb <= s_axil_wstrb;
  end

  clock_gate u_w_local_gate (
    .clk         (clk),
    .enable      (w_take & write_route_local),
    .test_enable (scan_en),
    .gated_clk   (w_local_clk)
  );

  always_ff @(posedge w_local_clk) begin
    w_local_data <= s_axil_wdata;
    w_local_strb <= s_axil_wstrb;
  end

  assign m_axil_awaddr = aw_forward_addr;
  assign m_axil_awprot = aw_forward_prot;
  assign m_axil_wdata = w_forward_data;
  assign m_axil_wstrb = w_forward_strb;

  assign reg_write = write_state == W_LOCAL;
  assign reg_write_offset = aw_local_offset;
  assign reg_write_data = w_local_data;
  assign reg_write_strb = w_local_strb;

  // Write sequence
  logic       b_take;
  logic [5:0] write_timer;

  // Note that m_axil_bready is always high in W_FORWARD
  assign b_take = (write_state == W_FORWARD) & m_axil_bvalid;
  assign write_timeout = (write_state == W_FORWARD) & (write_timer == TIMEOUT_LAST) & ~m_axil_bvalid;

  always_comb begin
    write_state_next = write_state;
    case (write_state)
      W_IDLE: begin
        if (aw_take) begin
          write_state_next = W_DATA;
        end
      end

      W_DATA: begin
        if (w_take) begin
          if (write_route_forward) begin
            write_state_next = W_FORWARD;
          end else if (write_route_local) begin
            write_state_next = W_LOCAL;
          end else begin
            write_state_next = W_RESPOND;
          end
        end
      end

      W_LOCAL: begin
        write_state_next = W_RESPOND;
      end

      W_FORWARD: begin
        if (b_take | write_timeout) begin
          write_state_next = W_RESPOND;
        end
      end

      W_RESPOND: begin
        if (s_axil_bready) begin
          write_state_next = W_IDLE;
        end
      end

      default: begin
        write_state_next = W_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= W_IDLE;
      write_route_forward <= 1'b0;
      write_route_local <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      write_timer <= '0;
    end else begin
      write_state <= write_state_next;
      if (aw_take) begin
        write_route_forward <= aw_forward;
        write_route_local <= aw_local;
      end
      if (write_state == W_DATA) begin
        write_timer <= '0;
      end else if (write_state == W_FORWARD) begin
        write_timer <= write_timer + 6'd1;
      end
      if (write_state == W_LOCAL) begin
        s_axil_bresp <= RESP_OKAY;
      end else if (b_take) begin
        s_axil_bresp <= m_axil_bresp;
      end else if (write_timeout | (w_take & ~write_route_forward & ~write_route_local)) begin
        s_axil_bresp <= RESP_DECERR;
      end
    end
  end

  // Register the write handshake outputs from the next state. The idle ready is set in the last cycle of reset,
  // so a request in the first cycle after the reset can be taken.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      m_axil_bready <= 1'b0;
    end else if (!rst_n) begin
      s_axil_awready <= 1'b1;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      m_axil_bready <= 1'b0;
    end else begin
      s_axil_awready <= write_state_next == W_IDLE;
      s_axil_wready <= write_state_next == W_DATA;
      s_axil_bvalid <= write_state_next == W_RESPOND;
      m_axil_bready <= (write_state_next == W_FORWARD) | ~forward_enabled_next;
    end
  end

  // Keep each forwarded valid until the east takes it, also after a timeout
  always_ff @(posedge clk) begin
    if (port_clear) begin
      m_axil_awvalid <= 1'b0;
      m_axil_wvalid <= 1'b0;
    end else begin
      if (aw_take & aw_forward) begin
        m_axil_awvalid <= 1'b1;
      end else if (m_axil_awready) begin
        m_axil_awvalid <= 1'b0;
      end
      if (w_take & write_route_forward) begin
        m_axil_wvalid <= 1'b1;
      end else if (m_axil_wready) begin
        m_axil_wvalid <= 1'b0;
      end
    end
  end

  // Read address routing at the west handshake
  logic ar_take;
  logic ar_forward;
  logic ar_local;

  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign ar_forward = (s_axil_araddr[11:10] > inst_id) & forward_enabled;
  assign ar_local = s_axil_araddr[11:10] == inst_id;

  // Forwarded read address
  logic        ar_forward_clk;
  logic [11:0] ar_forward_addr;
  logic [2:0]  ar_forward_prot;

  clock_gate u_ar_forward_gate (
    .clk         (clk),
    .enable      (ar_take & ar_forward),
    .test_enable (scan_en),
    .gated_clk   (ar_forward_clk)
  );

  always_ff @(posedge ar_forward_clk) begin
    ar_forward_addr <= s_axil_araddr;
    ar_forward_prot <= s_axil_arprot;
  end

  assign m_axil_araddr = ar_forward_addr;
  assign m_axil_arprot = ar_forward_prot;

  // Local read offset
  logic       ar_local_clk;
  logic [9:0] ar_local_offset;

  clock_gate u_ar_local_gate (
    .clk         (clk),
    .enable      (ar_take & ar_local),
    .test_enable (scan_en),
    .gated_clk   (ar_local_clk)
  );

  always_ff @(posedge ar_local_clk) begin
    ar_local_offset <= s_axil_araddr[9:0];
  end

  assign reg_read_offset = ar_local_offset;

  // Read sequence
  logic        r_take;
  logic [5:0]  read_timer;
  logic        r_load;
  logic        r_clk;
  logic [31:0] r_data_next;

  // Note that m_axil_rready is always high in R_FORWARD
  assign r_take = (read_state == R_FORWARD) & m_axil_rvalid;
  assign read_timeout = (read_state == R_FORWARD) & (read_timer == TIMEOUT_LAST) & ~m_axil_rvalid;

  always_comb begin
    read_state_next = read_state;
    case (read_state)
      R_IDLE: begin
        if (ar_take) begin
          if (ar_forward) begin
            read_state_next = R_FORWARD;
          end else if (ar_local) begin
            read_state_next = R_LOCAL;
          end else begin
            read_state_next = R_RESPOND;
          end
        end
      end

      R_LOCAL: begin
        read_state_next = R_RESPOND;
      end

      R_FORWARD: begin
        if (r_take | read_timeout) begin
          read_state_next = R_RESPOND;
        end
      end

      R_RESPOND: begin
        if (s_axil_rready) begin
          read_state_next = R_IDLE;
        end
      end

      default: begin
        read_state_next = R_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= R_IDLE;
      s_axil_rresp <= RESP_OKAY;
      read_timer <= '0;
    end else begin
      read_state <= read_state_next;
      if (read_state == R_IDLE) begin
        read_timer <= '0;
      end else if (read_state == R_FORWARD) begin
        read_timer <= read_timer + 6'd1;
      end
      if (read_state == R_LOCAL) begin
        s_axil_rresp <= RESP_OKAY;
      end else if (r_take) begin
        s_axil_rresp <= m_axil_rresp;
      end else if (read_timeout | (ar_take & ~ar_forward & ~ar_local)) begin
        s_axil_rresp <= RESP_DECERR;
      end
    end
  end

  // Register the read handshake outputs from the next state
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      m_axil_rready <= 1'b0;
    end else if (!rst_n) begin
      s_axil_arready <= 1'b1;
      s_axil_rvalid <= 1'b0;
      m_axil_rready <= 1'b0;
    end else begin
      s_axil_arready <= read_state_next == R_IDLE;
      s_axil_rvalid <= read_state_next == R_RESPOND;
      m_axil_rready <= (read_state_next == R_FORWARD) | ~forward_enabled_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_clear) begin
      m_axil_arvalid <= 1'b0;
    end else if (ar_take & ar_forward) begin
      m_axil_arvalid <= 1'b1;
    end else if (m_axil_arready) begin
      m_axil_arvalid <= 1'b0;
    end
  end

  // Load read data from the register file, the east response, or zero
  always_comb begin
    r_load = 1'b0;
    r_data_next = '0;
    if (read_state == R_LOCAL) begin
      r_load = 1'b1;
      r_data_next = reg_read_data;
    end else if (r_take) begin
      r_load = 1'b1;
      r_data_next = m_axil_rdata;
    end else if (read_timeout | (ar_take & ~ar_forward & ~ar_local)) begin
      r_load = 1'b1;
    end
  end

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_load),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    s_axil_rdata <= r_data_next;
  end

  // Stop forwarding after a timeout until reset
  assign forward_enabled_next = forward_enabled & ~(write_timeout | read_timeout);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_enabled <= 1'b1;
    end else begin
      forward_enabled <= forward_enabled_next;
    end
  end

  assign forward_timeout = ~forward_enabled;

endmodule
