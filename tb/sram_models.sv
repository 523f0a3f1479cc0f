// SRAM macro models with a stuck bit
`timescale 1ns/1ps

// Stuck bit and rule check, set by the testbench
package sram_fault;
  string instance_name = "";
  int    address = -1;
  int    bit_index = 0;
  bit    value = 1'b0;
  bit    check_bist_switch = 1'b0;
endpackage

module sram_1p_model #(
  parameter int ADDRESS_BITS = 11
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [63:0]             A_DIN,
  input  logic                    A_DLY,
  output logic [63:0]             A_DOUT,
  input  logic [63:0]             A_BM,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [63:0]             A_BIST_DIN,
  input  logic [63:0]             A_BIST_BM
);

  logic [63:0] memory [2**ADDRESS_BITS];
  logic [63:0] read_data;
  string       path;

  // Select the functional or the BIST port
  logic                    clock;
  logic                    enable;
  logic                    write;
  logic                    read;
  logic [ADDRESS_BITS-1:0] address;
  logic [63:0]             data;
  logic [63:0]             mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  initial path = $sformatf("%m");

  // Match the stuck bit's instance against this path
  function automatic bit is_faulty(input logic [ADDRESS_BITS-1:0] word_address);
    int length;

    length = sram_fault::instance_name.len();
    if (length == 0 || int'(word_address) != sram_fault::address)
      return 0;
    for (int i = 0; i + length <= path.len(); i++)
      if (path.substr(i, i + length - 1) == sram_fault::instance_name)
        return 1;
    return 0;
  endfunction

  // Apply the stuck bit to a stored word
  function automatic logic [63:0] stored(input logic [ADDRESS_BITS-1:0] word_address);
    logic [63:0] word;

    word = memory[word_address];
    if (is_faulty(word_address))
      word[sram_fault::bit_index] = sram_fault::value;
    return word;
  endfunction

  // Access the array
  // A write with the read enable high is a write-through, whose output is the written word, so the stuck bit
  // shows on plain reads only. The output holds its value through every cycle without a read.
  always @(posedge clock) begin
    logic [63:0] written;

    written = (memory[address] & ~mask) | (data & mask);
    if (enable && write) begin
      memory[address] <= written;
      if (read)
        read_data <= written;
    end else if (enable && read) begin
      read_data <= stored(address);
    end
  end

  assign A_DOUT = read_data;

  // Check the datasheet rule that no access is made in the cycle before and the cycle after A_BIST_EN changes
  // The testbench turns the check on after its first reset, because a random start state can switch
  // A_BIST_EN before any reset has acted.
  logic bist_before = 1'b0;
  logic enable_before = 1'b0;

  always @(posedge A_CLK) begin
    if (sram_fault::check_bist_switch && A_BIST_EN !== bist_before
        && (enable_before || A_MEN === 1'b1 || A_BIST_MEN === 1'b1))
      $error("%s: access in the cycle before or after A_BIST_EN changed to %b", path, A_BIST_EN);
    bist_before <= A_BIST_EN;
    enable_before <= A_MEN === 1'b1 || A_BIST_MEN === 1'b1;
  end

endmodule

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_1p_model #(
    .ADDRESS_BITS (11)
  ) u_array (.*);

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_1p_model #(
    .ADDRESS_BITS (10)
  ) u_array (.*);

endmodule
