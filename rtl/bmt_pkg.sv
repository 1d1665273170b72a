// Burst modulation trigger package

package bmt_pkg;

  // Correlator size
  localparam int N_TAPS = 24;
  localparam int DELAY_LENGTH = 2 * N_TAPS + 1;
  localparam int CORR_WIDTH = 13 + $clog2(N_TAPS);
  localparam int ENERGY_WIDTH = 30;

  // Correlator sum and power
  // A sum reaches +N_TAPS*4096, one bit above CORR_WIDTH, while its magnitude fits CORR_WIDTH.
  localparam int SUM_WIDTH = CORR_WIDTH + 1;
  localparam int POWER_WIDTH = 2 * CORR_WIDTH;
  localparam int REFILL_SAMPLES = 2 * N_TAPS + 2;
  localparam int RUN_WIDTH = 7;

  // Burst geometry
  localparam int BURST_SAMPLES = 1024;
  localparam int BURST_SYMBOLS = 512;
  localparam int MAX_PREAMBLE = 60;

  // CORDIC arctangents, 65,536 units a turn, entry i at bits [16*i +: 16]
  localparam logic [255:0] ATAN_TABLE = {
    16'd0, 16'd1, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41,
    16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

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
    logic [4:0] sequence_number;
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
