package yd_pkg;

  localparam int LANES = 4;
  localparam int TONES = 16;
  localparam int SLOTS = TONES / LANES;
  localparam int CHANNELS = 8;

  typedef struct packed {
    logic [2:0]  gate_chan;
    logic [10:0] stark_c2;
    logic [10:0] stark_c1;
    logic [11:0] amp;
    logic [8:0]  env_end;
    logic [27:0] freq;
    logic        active;
    logic [8:0]  env_pos;
    logic [27:0] phase;
  } context_t;

  // command field masks of a context write
  typedef struct packed {
    logic gate_chan;
    logic stark_c2;
    logic stark_c1;
    logic amp;
    logic env_end;
    logic freq;
    logic active;
    logic env_pos;
    logic phase;
  } context_mask_t;

endpackage
