// Register map of the core domain, run from the command FIFO.
// Commands are taken one at a time in arrival order. A read of a counter
// waits for the counter's slot in the counter bank, and an access to the
// flash registers waits while a byte is on the SPI pins, so a host can send
// a byte sequence without polling. Every read is answered on the response
// stream with the address and tag of its command.
module register_block #(
  parameter logic [31:0] VERSION       = 32'h0001_0000,
  parameter int          REBOOT_CYCLES = 75_000,
  parameter int          SPI_HALF      = 2
) (
  input  logic             clk_core,
  input  logic             core_reset,

  input  logic             command_valid,
  output logic             command_ready,
  input  logic [63:0]      command_data,

  output logic             response_valid,
  input  logic             response_ready,
  output logic [15:0]      response_address,
  output logic [7:0]       response_tag,
  output logic [7:0]       response_status,
  output logic [31:0]      response_data,

  input  logic [5:0]       status_flags,
  input  logic [3:0]       buffer_state,
  input  logic [15:0][3:0] count_increment,
  input  logic             failure_valid,
  input  logic [7:0]       failure_cause,
  input  logic [5:0]       failure_column,
  input  logic [15:0]      failure_row_group,
  input  logic [7:0][31:0] lane_status,

  output logic [31:0]      status_interval,
  output logic [4:0]       domain_reset_request,
  output logic             reboot_n,
  output logic             flash_cs_n,
  output logic             flash_mosi,
  input  logic             flash_miso
);

  localparam logic [7:0]  TYPE_WRITE   = 8'd2;
  localparam logic [7:0]  TYPE_READ    = 8'd3;
  localparam logic [31:0] ID_VALUE     = 32'h4352_4F50;
  localparam logic [31:0] REBOOT_MAGIC = 32'h5EB0_075E;
  localparam int          REBOOT_BITS  = $clog2(REBOOT_CYCLES + 1);

  // Word indices of the register map
  localparam logic [5:0] ID              = 6'h00;
  localparam logic [5:0] VERSION_INDEX   = 6'h01;
  localparam logic [5:0] DOMAIN_RESET    = 6'h02;
  localparam logic [5:0] STATUS          = 6'h03;
  localparam logic [5:0] LAST_FAILURE    = 6'h0A;
  localparam logic [5:0] FLASH_CONTROL   = 6'h10;
  localparam logic [5:0] FLASH_DATA      = 6'h11;
  localparam logic [5:0] REBOOT          = 6'h12;
  localparam logic [5:0] STATUS_INTERVAL = 6'h14;
  localparam logic [5:0] SCRATCH         = 6'h3F;

  // Decoding, into a command register
  logic [7:0]  incoming_type;
  logic [7:0]  incoming_tag;
  logic [15:0] incoming_address;
  logic [31:0] incoming_value;
  logic [5:0]  incoming_index;
  logic        incoming_counter;
  logic [3:0]  incoming_counter_index;

  assign {incoming_value, incoming_address, incoming_tag, incoming_type} = command_data;
  assign incoming_index = incoming_address[7:2];

  always_comb begin
    incoming_counter       = 1'b1;
    incoming_counter_index = '0;
    case (incoming_index)
      6'h04:   incoming_counter_index = 4'd0;
      6'h05:   incoming_counter_index = 4'd1;
      6'h06:   incoming_counter_index = 4'd2;
      6'h07:   incoming_counter_index = 4'd3;
      6'h08:   incoming_counter_index = 4'd4;
      6'h09:   incoming_counter_index = 4'd5;
      6'h0B:   incoming_counter_index = 4'd6;
      6'h0C:   incoming_counter_index = 4'd7;
      6'h0D:   incoming_counter_index = 4'd8;
      6'h18:   incoming_counter_index = 4'd9;
      6'h19:   incoming_counter_index = 4'd10;
      6'h1A:   incoming_counter_index = 4'd11;
      6'h1B:   incoming_counter_index = 4'd12;
      6'h1C:   incoming_counter_index = 4'd13;
      6'h1D:   incoming_counter_index = 4'd14;
      default: incoming_counter       = 1'b0;
    endcase
  end

  logic        command_held;
  logic        command_done;
  logic [7:0]  command_tag;
  logic [15:0] command_address;
  logic [31:0] command_value;
  logic [5:0]  index;
  logic        mapped;
  logic        counter;
  logic [3:0]  counter_index;
  logic        is_write;
  logic        is_read;

  assign command_ready = !command_held || command_done;

  always_ff @(posedge clk_core)
    if (core_reset)         command_held <= 1'b0;
    else if (command_ready) command_held <= command_valid;

  always_ff @(posedge clk_core)
    if (command_valid && command_ready) begin
      command_tag     <= incoming_tag;
      command_address <= incoming_address;
      command_value   <= incoming_value;
      index           <= incoming_index;
      counter         <= incoming_counter;
      counter_index   <= incoming_counter_index;
      is_write        <= incoming_type == TYPE_WRITE;
      is_read         <= incoming_type == TYPE_READ;
      mapped          <= incoming_address[15:8] == '0 && incoming_address[1:0] == '0
                      && (incoming_counter || incoming_index <= STATUS || incoming_index == LAST_FAILURE
                          || (incoming_index >= FLASH_CONTROL && incoming_index <= REBOOT)
                          || incoming_index == STATUS_INTERVAL || incoming_index[5:3] == 3'b100
                          || incoming_index == SCRATCH);
    end

  // Counters
  logic [3:0]  counter_slot;
  logic        counter_current;
  logic [31:0] counter_value;
  logic        counter_clear;

  counter_bank counters (
    .clk         (clk_core),
    .reset       (core_reset),
    .increment   (count_increment),
    .clear       (counter_clear),
    .clear_index (counter_index),
    .slot        (counter_slot),
    .slot_current(counter_current),
    .slot_value  (counter_value)
  );

  // Flash bridge
  logic       flash_select;
  logic       flash_start;
  logic       flash_busy;
  logic [7:0] flash_transmit;
  logic [7:0] flash_received;

  flash_spi #(.HALF_PERIOD(SPI_HALF)) flash (
    .clk       (clk_core),
    .reset     (core_reset),
    .select    (flash_select),
    .start     (flash_start),
    .transmit  (flash_transmit),
    .busy      (flash_busy),
    .received  (flash_received),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

  // Command execution
  logic                   flash_access;
  logic [REBOOT_BITS-1:0] reboot_count;
  logic                   reboot_request;
  logic                   write_accept;

  assign flash_access  = mapped && ((is_write && index == FLASH_CONTROL) || index == FLASH_DATA);
  assign command_done  = command_held
                      && !(is_read && response_valid)
                      && !(flash_access && flash_busy)
                      && !(is_read && mapped && counter && (counter_slot != counter_index || !counter_current));
  assign write_accept  = command_done && is_write && mapped;
  assign counter_clear = write_accept && counter;
  assign flash_start   = write_accept && index == FLASH_CONTROL && command_value[8];

  // Read data
  logic [31:0] read_value;
  logic [31:0] scratch;
  logic [31:0] last_failure;

  always_comb begin
    read_value = '0;
    if (counter) begin
      read_value = counter_value;
    end else if (index[5:3] == 3'b100) begin
      read_value = lane_status[index[2:0]];
    end else begin
      case (index)
        ID:              read_value = ID_VALUE;
        VERSION_INDEX:   read_value = VERSION;
        STATUS:          read_value = {20'd0, buffer_state, 2'd0, status_flags};
        LAST_FAILURE:    read_value = last_failure;
        FLASH_CONTROL:   read_value = {22'd0, flash_busy, 8'd0, flash_select};
        FLASH_DATA:      read_value = {24'd0, flash_received};
        STATUS_INTERVAL: read_value = status_interval;
        SCRATCH:         read_value = scratch;
        default:         read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk_core)
    if (core_reset) begin
      response_valid <= 1'b0;
    end else begin
      if (response_ready) response_valid <= 1'b0;
      if (command_done && is_read) begin
        response_valid   <= 1'b1;
        response_address <= command_address;
        response_tag     <= command_tag;
        response_status  <= mapped ? 8'd0 : 8'd1;
        response_data    <= mapped ? read_value : 32'd0;
      end
    end

  // Writable registers
  always_ff @(posedge clk_core)
    if (core_reset) begin
      status_interval      <= 32'd1500;
      scratch              <= '0;
      last_failure         <= '0;
      flash_select         <= 1'b0;
      flash_transmit       <= '0;
      domain_reset_request <= '0;
      reboot_request       <= 1'b0;
      reboot_count         <= '0;
      reboot_n             <= 1'b1;
    end else begin
      domain_reset_request <= '0;
      reboot_request       <= write_accept && index == REBOOT && command_value == REBOOT_MAGIC;

      if (failure_valid) last_failure <= {failure_row_group, 2'd0, failure_column, failure_cause};

      if (write_accept)
        case (index)
          DOMAIN_RESET:    domain_reset_request <= command_value[4:0];
          FLASH_CONTROL:   flash_select         <= command_value[0];
          FLASH_DATA:      flash_transmit       <= command_value[7:0];
          STATUS_INTERVAL: status_interval      <= command_value;
          SCRATCH:         scratch              <= command_value;
          default: ;
        endcase

      // Reboot pulse. The request is registered first because the pulse
      // counter sits beside the reboot_n pin, far from the command decode.
      if (reboot_request) begin
        reboot_count <= REBOOT_BITS'(REBOOT_CYCLES);
        reboot_n     <= 1'b0;
      end else if (reboot_count != '0) begin
        reboot_count <= reboot_count - 1'b1;
        reboot_n     <= reboot_count == REBOOT_BITS'(1);
      end
    end

endmodule
