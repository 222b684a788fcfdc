// Profile writer and path search

module tdoa_search (
  input  logic         clk,
  input  logic         reset,

  input  logic         profile_clear,
  input  logic [1:0]   profile_panel,
  input  logic         bin_valid,
  input  logic [7:0]   bin_index,
  input  logic [127:0] bin_data,

  input  logic         search_start,
  input  logic [1:0]   search_panel,
  input  logic [7:0]   search_threshold,
  output logic         search_done,
  output logic [15:0]  result_delay,
  output logic [15:0]  result_peak
);

  // Write the profile
  logic         write;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         writer_busy;
  logic [31:0]  peak [4];

  tdoa_profile_writer u_writer (
    .clk           (clk),
    .reset         (reset),
    .profile_clear (profile_clear),
    .profile_panel (profile_panel),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_data      (bin_data),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .busy          (writer_busy),
    .peak          (peak)
  );

  // Search the profile
  logic         read;
  logic [7:0]   read_address;
  logic [127:0] read_data;
  logic         search_done_held;

  tdoa_path_search u_search (
    .clk              (clk),
    .reset            (reset),
    .search_start     (search_start),
    .search_panel     (search_panel),
    .search_threshold (search_threshold),
    .writer_busy      (writer_busy),
    .peak             (peak),
    .read             (read),
    .read_address     (read_address),
    .read_grant       (!write),
    .read_data        (read_data),
    .search_done      (search_done_held),
    .result_delay     (result_delay),
    .result_peak      (result_peak)
  );

  assign search_done = search_done_held & ~reset;

  // Share the profile memory, writes first
  tdoa_sram_256x128 u_profile (
    .clk        (clk),
    .enable     (write | read),
    .write      (write),
    .address    (write ? write_address : read_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
