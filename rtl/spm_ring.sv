module spm_ring
  import spm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  input  logic                 ring_in_valid,
  input  logic [RING_W-1:0]    ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_W-1:0]    ring_out_data,

  output logic [PARTS-1:0]     lookup_hold,
  input  logic [PARTS-1:0]     lookup_idle,
  output logic                 sram_write,
  output logic                 sram_read,
  output logic [ROW_W-1:0]     sram_index,
  output logic [SUB_W-1:0]     sram_wdata,
  input  logic [SUB_W-1:0]     sram_rdata,
  output logic                 drain_waited,

  output logic                 status_load,
  output logic                 status_clear,
  output logic [STATUS_W-1:0]  status_clear_mask,
  input  logic [STATUS_W-1:0]  status_capture
);

  localparam int STATIONS = 2;
  localparam int STATION_W = 4;
  localparam int INDEX_W = 8;
  localparam int DATA_W = 32;

  localparam int BIT_REPLY = 47;
  localparam int BIT_WRITE = 46;
  localparam int BIT_REFUSED = 45;
  localparam int STATION_LSB = 41;
  localparam int INDEX_LSB = 33;

  localparam int SUBSCRIBER_STATION = 0;
  localparam int STATUS_STATION = 1;

  // ring side station state
  logic [STATIONS-1:0]                 frame_valid;
  logic [STATIONS-1:0][RING_W-1:0]     frame;
  logic [STATIONS-1:0]                 request;
  logic [STATIONS-1:0]                 reply_pending;
  logic [STATIONS-1:0]                 held_write;
  logic [STATIONS-1:0][INDEX_W-1:0]    held_index;
  logic [STATIONS-1:0][DATA_W-1:0]     held_data;
  logic [STATIONS-1:0]                 acknowledge;
  logic [STATIONS-1:0]                 acknowledge_ring;
  logic [STATIONS-1:0]                 request_clk;
  logic [STATIONS-1:0]                 clk_busy;
  logic [STATIONS-1:0]                 clk_busy_ring;
  logic [STATIONS-1:0][DATA_W-1:0]     read_data;

  logic [SUB_W-1:0]                    sram_rdata_capture;
  logic                                acknowledge_subscriber;
  logic                                acknowledge_status;
  logic                                clk_busy_subscriber;
  logic                                clk_busy_status;

  assign acknowledge = {acknowledge_status, acknowledge_subscriber};
  assign clk_busy = {clk_busy_status, clk_busy_subscriber};
  assign read_data[SUBSCRIBER_STATION] = sram_rdata_capture;
  assign read_data[STATUS_STATION] = status_capture;

  // handshake synchronizers
  spm_sync #(.WIDTH(STATIONS)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  spm_sync #(.WIDTH(STATIONS)) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // the clk side finishes a command across a ring reset, so the station stays busy until it is idle
  spm_sync #(.WIDTH(STATIONS)) u_clk_busy_sync (
    .clk (ring_clk),
    .d   (clk_busy),
    .q   (clk_busy_ring)
  );

  // ring stations
  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    logic              in_valid;
    logic [RING_W-1:0] in_frame;
    logic              addressed;
    logic              busy;
    logic              take;

    if (s == 0) begin : g_first
      assign in_valid = ring_in_valid;
      assign in_frame = ring_in_data;
    end else begin : g_next
      assign in_valid = frame_valid[s - 1];
      assign in_frame = frame[s - 1];
    end

    assign addressed = in_valid
                    && !in_frame[BIT_REPLY]
                    && in_frame[STATION_LSB +: STATION_W] == STATION_W'(s);
    assign busy = request[s] || reply_pending[s] || acknowledge_ring[s] || clk_busy_ring[s];
    assign take = addressed && !busy;

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        frame_valid[s] <= 1'b0;
        request[s] <= 1'b0;
        reply_pending[s] <= 1'b0;
      end else begin
        if (take) begin
          request[s] <= 1'b1;
        end else if (request[s] && acknowledge_ring[s]) begin
          request[s] <= 1'b0;
          reply_pending[s] <= 1'b1;
        end

        if (take) begin
          frame_valid[s] <= 1'b0;
        end else if (in_valid) begin
          frame_valid[s] <= 1'b1;
        end else if (reply_pending[s]) begin
          frame_valid[s] <= 1'b1;
          reply_pending[s] <= 1'b0;
        end else begin
          frame_valid[s] <= 1'b0;
        end
      end
    end

    // frame and held command
    // the held command stays unchanged while request is high, because the clk side samples it then
    always_ff @(posedge ring_clk) begin
      if (addressed) begin
        frame[s] <= in_frame | (RING_W'(1) << BIT_REPLY) | (RING_W'(1) << BIT_REFUSED);
      end else if (in_valid) begin
        frame[s] <= in_frame;
      end else begin
        frame[s] <= {1'b1, held_write[s], 1'b0, STATION_W'(s), held_index[s], 1'b0, held_data[s]};
      end

      if (take) begin
        held_write[s] <= in_frame[BIT_WRITE];
        held_index[s] <= in_frame[INDEX_LSB +: INDEX_W];
        held_data[s] <= in_frame[DATA_W-1:0];
      end else if (request[s] && acknowledge_ring[s] && !held_write[s]) begin
        held_data[s] <= read_data[s];
      end
    end
  end

  assign ring_out_valid = frame_valid[STATIONS-1];
  assign ring_out_data = frame[STATIONS-1];

  // subscriber station, clk side
  typedef enum logic [2:0] {
    SUB_IDLE,
    SUB_START,
    SUB_READ,
    SUB_READ_DATA,
    SUB_DRAIN,
    SUB_WRITE,
    SUB_DONE
  } sub_state_t;

  sub_state_t sub_state;
  logic       sub_write_command;

  always_ff @(posedge clk) begin
    if (sub_state == SUB_IDLE && request_clk[SUBSCRIBER_STATION]) begin
      sub_write_command <= held_write[SUBSCRIBER_STATION];
      sram_index <= held_index[SUBSCRIBER_STATION];
      sram_wdata <= held_data[SUBSCRIBER_STATION];
    end
    if (sub_state == SUB_READ_DATA) begin
      sram_rdata_capture <= sram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_state <= SUB_IDLE;
      clk_busy_subscriber <= 1'b0;
      acknowledge_subscriber <= 1'b0;
      lookup_hold <= '0;
      sram_write <= 1'b0;
      sram_read <= 1'b0;
      drain_waited <= 1'b0;
    end else begin
      drain_waited <= 1'b0;
      case (sub_state)
        SUB_IDLE: begin
          if (request_clk[SUBSCRIBER_STATION]) begin
            clk_busy_subscriber <= 1'b1;
            sub_state <= SUB_START;
          end
        end
        SUB_START: begin
          if (sub_write_command) begin
            lookup_hold <= '1;
            sub_state <= SUB_DRAIN;
          end else begin
            lookup_hold[0] <= 1'b1;
            sram_read <= 1'b1;
            sub_state <= SUB_READ;
          end
        end
        SUB_READ: begin
          lookup_hold <= '0;
          sram_read <= 1'b0;
          sub_state <= SUB_READ_DATA;
        end
        SUB_READ_DATA: begin
          acknowledge_subscriber <= 1'b1;
          sub_state <= SUB_DONE;
        end
        // a read issued in the cycle before the hold is seen as a busy read stage here
        SUB_DRAIN: begin
          if (&lookup_idle) begin
            sram_write <= 1'b1;
            sub_state <= SUB_WRITE;
          end else begin
            drain_waited <= 1'b1;
          end
        end
        SUB_WRITE: begin
          sram_write <= 1'b0;
          lookup_hold <= '0;
          acknowledge_subscriber <= 1'b1;
          sub_state <= SUB_DONE;
        end
        SUB_DONE: begin
          if (!request_clk[SUBSCRIBER_STATION]) begin
            clk_busy_subscriber <= 1'b0;
            acknowledge_subscriber <= 1'b0;
            sub_state <= SUB_IDLE;
          end
        end
        default: begin
          sub_state <= SUB_IDLE;
        end
      endcase
    end
  end

  // status station, clk side
  typedef enum logic [1:0] {
    STATUS_IDLE,
    STATUS_START,
    STATUS_STROBE,
    STATUS_DONE
  } status_state_t;

  status_state_t status_state;
  logic          status_write_command;

  always_ff @(posedge clk) begin
    if (status_state == STATUS_IDLE && request_clk[STATUS_STATION]) begin
      status_write_command <= held_write[STATUS_STATION];
      status_clear_mask <= held_data[STATUS_STATION];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_state <= STATUS_IDLE;
      clk_busy_status <= 1'b0;
      acknowledge_status <= 1'b0;
      status_load <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      case (status_state)
        STATUS_IDLE: begin
          if (request_clk[STATUS_STATION]) begin
            clk_busy_status <= 1'b1;
            status_state <= STATUS_START;
          end
        end
        STATUS_START: begin
          status_load <= !status_write_command;
          status_clear <= status_write_command;
          status_state <= STATUS_STROBE;
        end
        STATUS_STROBE: begin
          status_load <= 1'b0;
          status_clear <= 1'b0;
          acknowledge_status <= 1'b1;
          status_state <= STATUS_DONE;
        end
        default: begin
          if (!request_clk[STATUS_STATION]) begin
            clk_busy_status <= 1'b0;
            acknowledge_status <= 1'b0;
            status_state <= STATUS_IDLE;
          end
        end
      endcase
    end
  end

endmodule
