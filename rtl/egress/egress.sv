// Egress unit: links A and B with their frame FIFOs, credits and pins
module egress (
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic [1:0]       frame_valid,
  output logic [1:0]       frame_ready,
  input  logic [1:0][71:0] frame_data,
  input  logic [31:0]      status_interval,
  output logic [1:0]       synced,
  output logic [1:0]       resync,
  output logic [1:0]       new_epoch,
  output logic [1:0]       frame_sent,
  output logic [1:0]       close_sent,
  output logic [1:0]       link_down,

  input  logic             clk_return,
  input  logic [1:0]       return_reset,
  input  logic [1:0]       credit_valid,
  output logic [1:0]       credit_ready,
  input  logic [1:0]       credit_resync,
  input  logic [1:0]       credit_present,
  input  logic [1:0][7:0]  credit_epoch,
  input  logic [1:0][31:0] credit_limit,

  input  logic             eclk_egress_a,
  input  logic             eclk_egress_a_shift,
  input  logic             clk_egress_a,
  input  logic             egress_a_reset,
  input  logic             egress_a_gearing_reset,
  output logic             ega_clk,
  output logic [7:0]       ega_data,

  input  logic             eclk_egress_b,
  input  logic             eclk_egress_b_shift,
  input  logic             clk_egress_b,
  input  logic             egress_b_reset,
  input  logic             egress_b_gearing_reset,
  output logic             egb_clk,
  output logic [7:0]       egb_data,

  // Drain before a register reset of a link, from and to the oscillator domain
  input  logic [1:0]       drain = '0,
  output logic [1:0]       quiet
);

  logic [1:0]  eclk;
  logic [1:0]  eclk_shift;
  logic [1:0]  clk_link;
  logic [1:0]  link_reset;
  logic [1:0]  gearing_reset;
  logic [1:0]  pair_clock;
  logic [7:0]  pair_data [2];

  assign eclk          = {eclk_egress_b, eclk_egress_a};
  assign eclk_shift    = {eclk_egress_b_shift, eclk_egress_a_shift};
  assign clk_link      = {clk_egress_b, clk_egress_a};
  assign link_reset    = {egress_b_reset, egress_a_reset};
  assign gearing_reset = {egress_b_gearing_reset, egress_a_gearing_reset};
  assign {egb_clk, ega_clk} = pair_clock;
  assign ega_data      = pair_data[0];
  assign egb_data      = pair_data[1];

  for (genvar link = 0; link < 2; link++) begin : gen_link
    logic [31:0] link_word;

    egress_link link_logic (
      .clk_core       (clk_core),
      .core_reset     (core_reset),
      .frame_valid    (frame_valid[link]),
      .frame_ready    (frame_ready[link]),
      .frame_data     (frame_data[link]),
      .status_interval(status_interval),
      .synced         (synced[link]),
      .resync         (resync[link]),
      .new_epoch      (new_epoch[link]),
      .frame_sent     (frame_sent[link]),
      .close_sent     (close_sent[link]),
      .link_down      (link_down[link]),
      .clk_return     (clk_return),
      .return_reset   (return_reset[link]),
      .credit_valid   (credit_valid[link]),
      .credit_ready   (credit_ready[link]),
      .credit_resync  (credit_resync[link]),
      .credit_present (credit_present[link]),
      .credit_epoch   (credit_epoch[link]),
      .credit_limit   (credit_limit[link]),
      .clk_link       (clk_link[link]),
      .link_reset     (link_reset[link]),
      .drain          (drain[link]),
      .quiet          (quiet[link]),
      .link_word      (link_word)
    );

    egress_serialiser pins (
      .eclk         (eclk[link]),
      .eclk_shift   (eclk_shift[link]),
      .clk_link     (clk_link[link]),
      .gearing_reset(gearing_reset[link]),
      .link_word    (link_word),
      .pair_data    (pair_data[link]),
      .pair_clock   (pair_clock[link])
    );
  end

endmodule
