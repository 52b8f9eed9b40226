// HyperRAM device model
`timescale 1ns/1ps

module hyperram_model #(
  parameter int  ADDRESS_BITS = 22,           // 16-bit words, log2
  parameter int  LATENCY = 6,                 // initial latency count, always doubled
  parameter real T_CSM_NS = 4000.0,           // CS_N low, maximum
  parameter real T_RWR_NS = 40.0,             // CS_N high between transactions, minimum
  parameter real T_CSS_NS = 3.0,              // CS_N low to the first CK rising edge
  parameter real T_IS_NS = 1.0,               // input setup to CK
  parameter real T_IH_NS = 1.0,               // input hold after CK
  parameter real T_CKD_MIN_NS = 1.0,          // CK to read data
  parameter real T_CKD_MAX_NS = 7.0,
  parameter real T_DSS_NS = 0.8,              // RWDS to DQ skew, either way
  parameter real T_RP_NS = 200.0,             // RESET_N low, minimum
  parameter real T_VCS_NS = 150000.0,         // RESET_N high to the first access
  parameter real T_RFH_NS = 40.0              // refresh of one row
) (
  input  wire       ck,
  input  wire       ck_n,
  input  wire       cs_n,
  input  wire       reset_n,
  inout  wire       rwds,
  inout  wire [7:0] dq
);

  localparam int DATA_CYCLE = 2 + 2 * LATENCY;

  logic [15:0] memory [0:(1 << ADDRESS_BITS) - 1];

  // Results for the testbench
  int  errors = 0;
  int  write_transactions = 0;
  int  read_transactions = 0;
  int  words_written = 0;
  int  words_read = 0;
  real longest_write_ns = 0.0;
  real longest_read_ns = 0.0;

  // Leave RWDS still during reads, to exercise the read timeout
  bit  mute_reads = 1'b0;

  // Refresh collisions (+hyperram_worst_refresh)
  // The device refreshes only while CS_N is high and asks for the doubled
  // latency when a transaction starts during a refresh. The worst case that
  // the data sheet allows is a refresh started just before every CS_N fall,
  // so every transaction collides and the first latency count must cover
  // the whole refresh. +hyperram_refresh_ns sets another refresh time.
  bit  worst_refresh = 1'b0;
  real refresh_ns = T_RFH_NS;
  int  refresh_collisions = 0;
  int  write_collisions = 0;
  real refresh_margin_min_ns = 1.0e9;

  initial begin
    worst_refresh = $test$plusargs("hyperram_worst_refresh");
    void'($value$plusargs("hyperram_refresh_ns=%f", refresh_ns));
  end

  // Bus drivers
  logic       rwds_enable = 1'b0;
  logic       rwds_value = 1'b0;
  logic       dq_enable = 1'b0;
  logic [7:0] dq_value = 8'h00;

  assign rwds = rwds_enable ? rwds_value : 1'bz;
  assign dq   = dq_enable ? dq_value : 8'bz;

  // Transaction state
  bit          active = 1'b0;
  bit          reading;
  bit          sampling = 1'b0;
  bit          wrapped;
  int          half_edge;
  logic [47:0] command_address;
  logic [ADDRESS_BITS-1:0] address;
  real         delay_ns;
  real         skew_ns;
  realtime     cs_fall_time;
  realtime     cs_rise_time = -1.0e9;
  realtime     reset_fall_time = -1.0e9;
  realtime     reset_rise_time = -1.0e9;
  realtime     last_dq_change = -1.0e9;
  realtime     last_rwds_change = -1.0e9;
  realtime     last_sample_edge = -1.0e9;
  realtime     first_ck_time;
  realtime     ca_end_time;

  function automatic void report(input string message);
    errors++;
    if (errors <= 20)
      $display("%t hyperram_model: %s", $realtime, message);
  endfunction

  // Reset
  always @(negedge reset_n) begin
    reset_fall_time = $realtime;
    active          = 1'b0;
    rwds_enable     = 1'b0;
    dq_enable       = 1'b0;
  end

  always @(posedge reset_n) begin
    if ($realtime - reset_fall_time < T_RP_NS)
      report($sformatf("RESET_N low for %0.1f ns, below tRP", $realtime - reset_fall_time));
    reset_rise_time = $realtime;
  end

  // Start of a transaction
  always @(negedge cs_n) begin
    if (reset_n === 1'b1) begin
      if ($realtime - reset_rise_time < T_VCS_NS)
        report("access before the power-up time after RESET_N");
      if ($realtime - cs_rise_time < T_RWR_NS)
        report($sformatf("CS_N high for %0.1f ns, below tRWR", $realtime - cs_rise_time));
      active       = 1'b1;
      sampling     = 1'b0;
      half_edge    = 0;
      cs_fall_time = $realtime;
      delay_ns     = T_CKD_MIN_NS + (T_CKD_MAX_NS - T_CKD_MIN_NS) * ($urandom_range(0, 1000) / 1000.0);
      skew_ns      = T_DSS_NS * (($urandom_range(0, 1000) / 500.0) - 1.0);

      // Show the doubled latency on RWDS during the CA phase
      rwds_value  <= #3 1'b1;
      rwds_enable <= #3 1'b1;
    end
  end

  // End of a transaction
  always @(posedge cs_n) begin
    if (active) begin
      active   = 1'b0;
      sampling = 1'b0;
      if (half_edge < 6)
        report("CS_N rose during the CA phase");
      if ($realtime - cs_fall_time > T_CSM_NS)
        report($sformatf("CS_N low for %0.1f ns, above tCSM", $realtime - cs_fall_time));
      if (reading) begin
        read_transactions++;
        if ($realtime - cs_fall_time > longest_read_ns)
          longest_read_ns = $realtime - cs_fall_time;
      end else begin
        write_transactions++;
        if ($realtime - cs_fall_time > longest_write_ns)
          longest_write_ns = $realtime - cs_fall_time;
      end
      cs_rise_time = $realtime;

      // Release after the last read byte could still be on its way
      dq_enable   <= #(T_CKD_MAX_NS + T_DSS_NS + 0.5) 1'b0;
      rwds_enable <= #(T_CKD_MAX_NS + T_DSS_NS + 0.5) 1'b0;
    end
  end

  // Setup and hold of everything the device samples
  always @(dq) begin
    if (active && sampling && $realtime - last_sample_edge < T_IH_NS)
      report($sformatf("DQ changed %0.2f ns after CK, below tIH", $realtime - last_sample_edge));
    last_dq_change = $realtime;
  end

  always @(rwds) begin
    if (active && sampling && !reading && half_edge > 6 && $realtime - last_sample_edge < T_IH_NS)
      report($sformatf("RWDS changed %0.2f ns after CK, below tIH", $realtime - last_sample_edge));
    last_rwds_change = $realtime;
  end

  // CK and CK_N stay complementary
  always @(ck) begin
    #0.1;
    if (active && ck_n !== !ck)
      report("CK_N is not the complement of CK");
  end

  // Every CK edge of a transaction
  always @(ck) begin : clock_edge
    if (active && (ck === 1'b0 || ck === 1'b1)) begin : in_transaction
      int cycle;
      bit rising;

      cycle  = half_edge / 2 + 1;
      rising = half_edge % 2 == 0;

      if (half_edge == 0) begin
        if (!rising)
          report("first CK edge of a transaction is falling");
        if ($realtime - cs_fall_time < T_CSS_NS)
          report("CK rose too soon after CS_N, below tCSS");
        first_ck_time = $realtime;
      end
      if (half_edge == 6) ca_end_time = $realtime;

      // Check that the first latency count, which ends at the rising edge of
      // cycle LATENCY + 2, covers a refresh begun at the CS_N fall
      if (worst_refresh && half_edge == 2 * (DATA_CYCLE - 1)) begin : collision
        real period_ns;
        real margin_ns;
        period_ns = (ca_end_time - first_ck_time) / 3.0;
        margin_ns = first_ck_time + (LATENCY + 1) * period_ns - cs_fall_time - refresh_ns;
        refresh_collisions++;
        if (!reading) write_collisions++;
        if (margin_ns < refresh_margin_min_ns) refresh_margin_min_ns = margin_ns;
        if (margin_ns < 0.0)
          report($sformatf("%0.1f ns refresh not covered by the first latency count, %0.1f ns short",
                           refresh_ns, -margin_ns));
      end

      if (rising != (ck === 1'b1))
        report("CK edges out of order");

      // Command and address
      sampling = 1'b0;
      if (half_edge < 6) begin
        sampling = 1'b1;
        if ($realtime - last_dq_change < T_IS_NS)
          report($sformatf("CA byte set up %0.2f ns before CK, below tIS", $realtime - last_dq_change));
        if ($isunknown(dq))
          report("CA byte unknown");
        command_address = {command_address[39:0], dq};
      end

      if (half_edge == 5) begin
        reading = command_address[47];
        address = {command_address[ADDRESS_BITS+12:16], command_address[2:0]};
        wrapped = 1'b0;
        if (command_address[46])
          report("register space access");
        if (!command_address[45])
          report("wrapped burst");
        if (command_address[44:ADDRESS_BITS+13] != '0)
          report("address beyond the memory");
        // Hold RWDS low through the read latency, release it for a write
        if (reading)
          rwds_value <= #2 1'b0;
        else
          rwds_enable <= #2 1'b0;
      end

      // Write data, RWDS low enables the byte
      if (!reading && half_edge >= 6 && cycle >= DATA_CYCLE) begin
        sampling = 1'b1;
        if (wrapped)
          report("write burst ran past the end of the memory");
        if ($realtime - last_dq_change < T_IS_NS || $realtime - last_rwds_change < T_IS_NS)
          report("write data set up too late, below tIS");
        if ($isunknown(dq) || $isunknown(rwds))
          report("write data or mask unknown");
        if (rising) begin
          if (rwds === 1'b0)
            memory[address][15:8] = dq;
        end else begin
          if (rwds === 1'b0)
            memory[address][7:0] = dq;
          address++;
          words_written++;
          wrapped = address == '0;
        end
      end

      // Read data, edge aligned with RWDS
      if (reading && half_edge >= 6 && cycle >= DATA_CYCLE && !mute_reads) begin
        if (rising) begin
          dq_value    <= #(delay_ns) memory[address][15:8];
          dq_enable   <= #(delay_ns) 1'b1;
          rwds_value  <= #(delay_ns + skew_ns) 1'b1;
        end else begin
          dq_value    <= #(delay_ns) memory[address][7:0];
          rwds_value  <= #(delay_ns + skew_ns) 1'b0;
          address++;
          words_read++;
        end
      end

      if (sampling)
        last_sample_edge = $realtime;
      half_edge++;
    end
  end

endmodule
