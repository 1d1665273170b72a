// Burst modulation trigger package

package bmt_pkg;

  // Correlator size
  localparam int N_TAPS = 32;
  localparam int DELAY_LENGTH = 2 * N_TAPS + 1;
  localparam int CORR_WIDTH = 13 + $clog2(N_TAPS);
  localparam int ENERGY_WIDTH = 30;

  // Burst geometry
  localparam int BURST_SAMPLES = 1024;
  localparam int BURST_SYMBOLS = 512;
  localparam int MAX_PREAMBLE = 60;

  // Modulation codes
  localparam logic [1:0] MOD_QPSK = 2'd0;
  localparam logic [1:0] MOD_QAM16 = 2'd1;
  localparam logic [1:0] MOD_QAM64 = 2'd2;

  // Record status codes
  localparam logic [1:0] STATUS_PROCESSED = 2'd0;
  localparam logic [1:0] STATUS_ABORTED = 2'd1;
  localparam logic [1:0] STATUS_OVERRUN = 2'd2;

  // Burst descriptor, smp to est
  typedef struct packed {
    logic overrun;
    logic [2:0] entry;
    logic [4:0] sequence;
    logic [7:0] lost;
    logic bank;
    logic [9:0] start;
  } descriptor_t;

  // Correlator configuration, est to smp
  typedef struct packed {
    logic [2*N_TAPS-1:0] signs;
    logic [5:0] length;
    logic [15:0] threshold;
    logic [2:0] entry;
  } config_t;

endpackage
