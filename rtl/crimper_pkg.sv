// Crimper-SFC shared types

package crimper_pkg;

  // Real multipliers in the combining datapath (6 or 12)
  parameter int MULTIPLIERS = 6;

  // Highest carrier index, 8K
  parameter logic [12:0] KMAX_NORMAL = 13'd6816;
  parameter logic [12:0] KMAX_EXTENDED = 13'd6912;

  // The threshold leads the struct, so that the other fields keep their bits
  typedef struct packed {
    logic [15:0] dd_min_weight;
    logic [8:0] frame_symbols;
    logic       fcs_enable;
    logic       dd_enable;
    logic       rotated;
    logic [1:0] constellation;
    logic       extended;
    logic [1:0] pattern;
  } symbol_config_t;

  typedef enum logic [1:0] {
    SYM_P2   = 2'd0,
    SYM_DATA = 2'd1,
    SYM_FCS  = 2'd2
  } symbol_type_t;

  typedef struct packed {
    symbol_config_t settings;
    logic [8:0]     index;
    symbol_type_t   kind;
    logic [11:0]    pairs;
    logic [12:0]    last_k;
  } symbol_info_t;

endpackage
