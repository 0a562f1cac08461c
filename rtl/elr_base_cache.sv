module elr_base_cache (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [2:0]   write_memory,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_valid,
  input  logic         read_half,
  input  logic         read_chroma,
  input  logic [7:0]   read_even_address,
  input  logic [7:0]   read_odd_address,
  input  logic [7:0]   read_chroma_address,
  output logic [127:0] even_data,
  output logic [127:0] odd_data,
  output logic [127:0] chroma_data
);

  // memories 0 to 2 hold even luma, odd luma and CbCr words of the first half,
  // 3 to 5 those of the second half
  logic [5:0]   enable;
  logic [5:0]   write;
  logic [7:0]   address [6];
  logic [127:0] data;
  logic [127:0] read_data [6];
  logic         data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= '0;
      write <= '0;
    end else begin
      for (int memory = 0; memory < 6; memory++) begin
        logic reading;
        logic writing;
        reading = read_valid && read_half == (memory >= 3) && (read_chroma == (memory % 3 == 2));
        writing = write_valid && write_memory == 3'(memory);
        enable[memory] <= reading || writing;
        write[memory] <= writing;
      end
    end
  end

  // a write takes the memory's port over a read of the same half, which the
  // fetch never overlaps with the passes of that half
  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 6; memory++) begin
      if (write_valid && write_memory == 3'(memory)) begin
        address[memory] <= write_address;
      end else begin
        case (memory % 3)
          0:       address[memory] <= read_even_address;
          1:       address[memory] <= read_odd_address;
          default: address[memory] <= read_chroma_address;
        endcase
      end
    end
  end

  elr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= write_data;
  end

  for (genvar memory = 0; memory < 6; memory++) begin : g_memory
    elr_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (enable[memory]),
      .we      (write[memory]),
      .addr    (address[memory]),
      .wdata   (data),
      .rdata   (read_data[memory])
    );
  end

  // half of the read two edges back selects the outputs
  logic [1:0] half_delay;

  always_ff @(posedge clk) begin
    half_delay <= {half_delay[0], read_half};
  end

  assign even_data = half_delay[1] ? read_data[3] : read_data[0];
  assign odd_data = half_delay[1] ? read_data[4] : read_data[1];
  assign chroma_data = half_delay[1] ? read_data[5] : read_data[2];

endmodule
