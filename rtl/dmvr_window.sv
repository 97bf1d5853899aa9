// Window storage

module dmvr_window
  import dmvr_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        write_enable,
  input  logic                        write_bank,
  input  logic                        write_ref,
  input  logic [5:0]                  write_row,
  input  logic [479:0]                write_data,
  input  logic                        read_enable,
  input  logic                        read_bank,
  input  logic [5:0]                  read_row0,
  input  logic [5:0]                  read_row1,
  input  logic [3:0][5:0]             shift,
  output logic [33:0][SAMPLE_BITS-1:0] lanes0,
  output logic [33:0][SAMPLE_BITS-1:0] lanes1
);

  localparam int ROW = 48;
  localparam int HALF_LANES = 17;

  // Padded row for the shifter: column c of the window sits at index c + 1
  localparam int PADDED = 64 + HALF_LANES;

  typedef logic [ROW-1:0][SAMPLE_BITS-1:0] row_t;
  typedef logic [HALF_LANES-1:0][SAMPLE_BITS-1:0] half_t;

  // Macro inputs, indexed {reference, bank, half}
  logic [7:0]       enable_q;
  logic [7:0]       write_q;
  logic [7:0][5:0]  address_q;
  logic [479:0]     write_data_q;
  logic             bank_a_q;
  logic             bank_r_q;
  logic [7:0][239:0] read_data;

  // Read register and aligned lanes
  row_t             row_q [2];
  half_t            lanes_q [2][2];

  // Register the write and read requests at the macro inputs; a macro of the
  // bank being loaded is never read, so the write takes its port.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      logic macro_ref;
      logic macro_bank;
      logic write_hit;
      logic read_hit;
      macro_ref = m[2];
      macro_bank = m[1];
      write_hit = write_enable && write_ref == macro_ref && write_bank == macro_bank;
      read_hit = read_enable && read_bank == macro_bank;
      if (reset) begin
        enable_q[m] <= 1'b0;
        write_q[m] <= 1'b0;
      end else begin
        enable_q[m] <= write_hit || read_hit;
        write_q[m] <= write_hit;
      end
      address_q[m] <= write_hit ? write_row : (macro_ref ? read_row1 : read_row0);
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_data_q <= write_data;
    end
  end

  // Window macros
  dmvr_window_ram u_l0a_lo (
    .clk        (clk),
    .enable     (enable_q[0]),
    .write      (write_q[0]),
    .address    (address_q[0]),
    .write_data (write_data_q[239:0]),
    .read_data  (read_data[0])
  );

  dmvr_window_ram u_l0a_hi (
    .clk        (clk),
    .enable     (enable_q[1]),
    .write      (write_q[1]),
    .address    (address_q[1]),
    .write_data (write_data_q[479:240]),
    .read_data  (read_data[1])
  );

  dmvr_window_ram u_l0b_lo (
    .clk        (clk),
    .enable     (enable_q[2]),
    .write      (write_q[2]),
    .address    (address_q[2]),
    .write_data (write_data_q[239:0]),
    .read_data  (read_data[2])
  );

  dmvr_window_ram u_l0b_hi (
    .clk        (clk),
    .enable     (enable_q[3]),
    .write      (write_q[3]),
    .address    (address_q[3]),
    .write_data (write_data_q[479:240]),
    .read_data  (read_data[3])
  );

  dmvr_window_ram u_l1a_lo (
    .clk        (clk),
    .enable     (enable_q[4]),
    .write      (write_q[4]),
    .address    (address_q[4]),
    .write_data (write_data_q[239:0]),
    .read_data  (read_data[4])
  );

  dmvr_window_ram u_l1a_hi (
    .clk        (clk),
    .enable     (enable_q[5]),
    .write      (write_q[5]),
    .address    (address_q[5]),
    .write_data (write_data_q[479:240]),
    .read_data  (read_data[5])
  );

  dmvr_window_ram u_l1b_lo (
    .clk        (clk),
    .enable     (enable_q[6]),
    .write      (write_q[6]),
    .address    (address_q[6]),
    .write_data (write_data_q[239:0]),
    .read_data  (read_data[6])
  );

  dmvr_window_ram u_l1b_hi (
    .clk        (clk),
    .enable     (enable_q[7]),
    .write      (write_q[7]),
    .address    (address_q[7]),
    .write_data (write_data_q[479:240]),
    .read_data  (read_data[7])
  );

  // Follow the read bank to the macro outputs
  always_ff @(posedge clk) begin
    bank_a_q <= read_bank;
    bank_r_q <= bank_a_q;
  end

  // Select the bank into the read register; nothing else sits behind the macro
  // outputs because their clock-to-output is only known at the typical corner.
  always_ff @(posedge clk) begin
    row_q[0] <= bank_r_q ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};
    row_q[1] <= bank_r_q ? {read_data[7], read_data[6]} : {read_data[5], read_data[4]};
  end

  // Align each half of each row to its own column
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int h = 0; h < 2; h++) begin
        logic [PADDED-1:0][SAMPLE_BITS-1:0] level;
        level = '0;
        level[ROW:1] = row_q[r];
        for (int k = 0; k < 6; k++) begin
          if (shift[2 * r + h][k]) begin
            for (int i = 0; i < PADDED; i++) begin
              level[i] = (i + (1 << k) < PADDED) ? level[i + (1 << k)] : '0;
            end
          end
        end
        lanes_q[r][h] <= level[HALF_LANES-1:0];
      end
    end
  end

  assign lanes0 = {lanes_q[0][1], lanes_q[0][0]};
  assign lanes1 = {lanes_q[1][1], lanes_q[1][0]};

endmodule
