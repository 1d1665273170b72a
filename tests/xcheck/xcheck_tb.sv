// Unknown outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime SMP_PERIOD = 8.888;
  localparam realtime APB_PERIOD = 20.0;
  localparam realtime RESET_LENGTH = 100.0;
  localparam int CONTROLS = 4;
  localparam string CONTROL_NAMES [CONTROLS] = '{"acq_trigger", "rec_tvalid", "apb_pready", "apb_pslverr"};

  logic est_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic est_rst_n = 1'b1;
  logic smp_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic [31:0] ddc_tdata = '0;
  logic ddc_tvalid = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic checking = 1'b0;

  wire acq_trigger;
  wire [10:0] acq_index;
  wire [15:0] acq_desc;
  wire [63:0] rec_tdata;
  wire rec_tvalid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  int unknown [CONTROLS];
  int samples = 0;
  int failures = 0;
  int triggers = 0;
  int records = 0;
  realtime est_period = 8.510;

  // Start the clocks at unrelated phases
  initial begin
    #0.7;
    forever #(est_period / 2) est_clk = ~est_clk;
  end

  initial begin
    #2.9;
    forever #(SMP_PERIOD / 2) smp_clk = ~smp_clk;
  end

  initial begin
    #5.3;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  bmt dut (
    .est_clk     (est_clk),
    .smp_clk     (smp_clk),
    .apb_clk     (apb_clk),
    .scan_clk    (1'b0),
    .est_rst_n   (est_rst_n),
    .smp_rst_n   (smp_rst_n),
    .apb_rst_n   (apb_rst_n),
    .ddc_tdata   (ddc_tdata),
    .ddc_tvalid  (ddc_tvalid),
    .acq_trigger (acq_trigger),
    .acq_index   (acq_index),
    .acq_desc    (acq_desc),
    .acq_arm     (1'b1),
    .acq_holdoff (1'b0),
    .rec_tdata   (rec_tdata),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %t: %s", $realtime, text);
    end
  endfunction

  // Sample the control outputs at every clock edge and at every change
  function automatic void sample();
    logic [CONTROLS-1:0] values;
    values = {apb_pslverr, apb_pready, rec_tvalid, acq_trigger};
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (values[index] !== 1'b0 && values[index] !== 1'b1) begin
        unknown[index]++;
        if (unknown[index] == 1) begin
          fail($sformatf("%s is %b", CONTROL_NAMES[index], values[index]));
        end
      end
    end
    if (acq_trigger === 1'b1 && $isunknown({acq_index, acq_desc})) begin
      fail($sformatf("acq_index %h and acq_desc %h with acq_trigger high", acq_index, acq_desc));
    end
    if (rec_tvalid === 1'b1 && $isunknown(rec_tdata)) begin
      fail($sformatf("rec_tdata %h with rec_tvalid high", rec_tdata));
    end
  endfunction

  always @(est_clk or smp_clk or apb_clk or acq_trigger or rec_tvalid or apb_pready or apb_pslverr) begin
    if (checking) begin
      sample();
    end
  end

  always @(posedge smp_clk) begin
    if (checking && acq_trigger === 1'b1) begin
      triggers++;
    end
  end

  always @(posedge est_clk) begin
    if (checking && rec_tvalid === 1'b1) begin
      records++;
    end
  end

  // Noise samples on every smp cycle
  always @(posedge smp_clk) begin
    if (checking) begin
      #1;
      ddc_tvalid <= 1'b1;
      ddc_tdata <= $urandom;
    end
  end

  task automatic apb_access(input logic write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %h not done after %0d cycles", address, waits));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (!write && $isunknown(read_data)) begin
      fail($sformatf("APB read of %h returned %h", address, read_data));
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [12:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, 32'd0, read_data, error);
    $display("step: read %h gives %h, pslverr %b", address, read_data, error);
  endtask

  task automatic apb_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
    $display("step: write %h to %h, pslverr %b", data, address, error);
  endtask

  initial begin
    logic [31:0] value;
    $timeformat(-9, 3, " ns", 0);

    // Take est_clk's period from +period_ns= before the clock starts
    void'($value$plusargs("period_ns=%f", est_period));
    $display("step: est_clk period %.3f ns", est_period);

    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
    end

    // Start from X, then reset every domain at the minimum length
    #40;
    if (!$isunknown({apb_pslverr, apb_pready, rec_tvalid, acq_trigger})) begin
      fail("every control output is known before the reset, so the run did not start from X");
    end
    $display("step: %0d of %0d control outputs unknown before the reset",
             $countbits({apb_pslverr, apb_pready, rec_tvalid, acq_trigger}, 1'bx, 1'bz), CONTROLS);
    $display("step: all resets for %.0f ns", RESET_LENGTH);
    est_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_LENGTH);
    est_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;
    sample();

    $display("step: idle with noise samples");
    #1000;

    // Access registers on both sides of the bridge
    apb_read(13'h0000, value);
    if (value !== 32'h424D5401) begin
      fail($sformatf("ID reads %h", value));
    end
    apb_write(13'h0008, 32'h0000_1234);
    apb_read(13'h0008, value);
    apb_read(13'h0010, value);
    apb_read(13'h0100, value);

    // Reset each domain alone, then access the register file
    $display("step: est reset alone");
    est_rst_n = 1'b0;
    #(RESET_LENGTH);
    est_rst_n = 1'b1;
    apb_read(13'h0010, value);

    $display("step: smp reset alone");
    smp_rst_n = 1'b0;
    #(RESET_LENGTH);
    smp_rst_n = 1'b1;
    apb_read(13'h0010, value);

    $display("step: apb reset alone");
    apb_rst_n = 1'b0;
    #(RESET_LENGTH);
    apb_rst_n = 1'b1;
    repeat (3) @(posedge apb_clk);
    apb_read(13'h0000, value);
    apb_read(13'h0018, value);
    #1000;

    // Report every control output
    for (int index = 0; index < CONTROLS; index++) begin
      $display("  %s unknown in %0d of %0d samples", CONTROL_NAMES[index], unknown[index], samples);
    end
    $display("step: %0d trigger and %0d record cycles seen", triggers, records);
    if (failures == 0) begin
      $display("PASS xcheck: no control output unknown after reset");
    end else begin
      $error("FAIL xcheck: %0d faults", failures);
    end
    $finish;
  end

endmodule
