// March C- SRAM test engine

module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_enable,
  input  logic        bist_start,

  output logic        men,
  output logic        wen,
  output logic        ren,
  output logic [10:0] addr,
  output logic        data,
  output logic        history_men,

  input  logic [63:0] rdata_sym0,
  input  logic [63:0] rdata_sym1,
  input  logic [63:0] rdata_chan0,
  input  logic [63:0] rdata_chan1,
  input  logic [63:0] rdata_hist,

  output logic        done,
  output logic [4:0]  fail
);

  // Elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [10:0] LAST_ADDRESS = 11'd2047;

  logic       active;
  logic       start_seen;
  logic       start_pulse;
  logic [2:0] element;
  logic       write_phase;
  logic       draining;
  logic [1:0] drain_count;

  // Element properties
  logic element_down;
  logic element_reads;
  logic element_writes;
  logic read_value;
  logic write_value;
  logic address_last;

  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign address_last = element_down ? (addr == 11'd0) : (addr == LAST_ADDRESS);

  // Track the start request through a core reset too, so a start held high across it does not begin a new run
  always_ff @(posedge clk) begin
    start_seen <= bist_start;
  end

  assign start_pulse = bist_start & ~start_seen & bist_enable;

  // Sequence the elements
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_enable) begin
      active <= 1'b0;
      done <= 1'b0;
      draining <= 1'b0;
      drain_count <= 2'd0;
      element <= 3'd0;
      write_phase <= 1'b0;
      addr <= '0;
    end else if (start_pulse) begin
      active <= 1'b1;
      done <= 1'b0;
      draining <= 1'b0;
      element <= 3'd0;
      write_phase <= 1'b0;
      addr <= '0;
    end else if (active & ~draining) begin
      if (element_reads & element_writes & ~write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (address_last) begin
          if (element == LAST_ELEMENT) begin
            draining <= 1'b1;
            drain_count <= 2'd0;
          end else begin
            element <= element + 3'd1;
            addr <= ((element == 3'd2) | (element == 3'd3)) ? LAST_ADDRESS : 11'd0;
          end
        end else begin
          addr <= element_down ? addr - 11'd1 : addr + 11'd1;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 2'd1;
      if (drain_count == 2'd2) begin
        draining <= 1'b0;
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Drive the BIST ports
  logic issue;
  logic issue_read;

  assign issue = active & ~draining;
  assign issue_read = issue & element_reads & ~write_phase;

  assign men = issue;
  assign ren = issue_read;
  assign wen = issue & ~issue_read;
  assign data = write_value;
  assign history_men = issue & ~addr[10];

  // Compare read data two cycles after the address
  logic [1:0] check_valid;
  logic [1:0] check_history;
  logic [1:0] check_value;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_enable) begin
      check_valid <= '0;
      check_history <= '0;
      check_value <= '0;
    end else begin
      check_valid <= {check_valid[0], issue_read};
      check_history <= {check_history[0], issue_read & ~addr[10]};
      check_value <= {check_value[0], read_value};
    end
  end

  function automatic logic mismatch(input logic [63:0] word, input logic value);
    mismatch = value ? ~&word : |word;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || start_pulse) begin
      fail <= '0;
    end else if (check_valid[1]) begin
      fail[0] <= fail[0] | mismatch(rdata_sym0, check_value[1]);
      fail[1] <= fail[1] | mismatch(rdata_sym1, check_value[1]);
      fail[2] <= fail[2] | mismatch(rdata_chan0, check_value[1]);
      fail[3] <= fail[3] | mismatch(rdata_chan1, check_value[1]);
      fail[4] <= fail[4] | (check_history[1] & mismatch(rdata_hist, check_value[1]));
    end
  end

endmodule
