// AHB-Lite slave on clk_fab and its toggle bridge to the register file on clk_core.
// A word transfer is held in address, direction and write data registers while a request toggle
// crosses to the core, which performs it in the one cycle in which its edge detector sees the
// new toggle and answers with an acknowledge toggle. Each side resets its toggle only while it
// sees the other side in reset too, and only once the other side is sure to see the reset that
// covers the change, and its detector follows the other toggle in every cycle, so a reset of one
// domain alone neither repeats nor invents a request. The fab side answers ERROR for a bad access
// and for any transfer pending or taken while it sees the core in reset.
module mbd_ahb (
  // Fab side
  input  logic        clk_fab,
  input  logic        fab_reset,
  input  logic        core_reset_seen,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // Core side
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        fab_reset_seen,

  output logic        perform,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic [31:0] read_data,
  input  logic        irq_core
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SEND,
    PHASE_WAIT,
    PHASE_ERROR1,
    PHASE_ERROR2
  } phase_t;

  phase_t      phase;
  logic        take;
  logic        word_access;
  logic        request_toggle;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        acknowledge;
  logic        irq_sync;
  logic [1:0]  fab_reset_history;
  logic        request_clear;

  logic        request_sync;
  logic        request_seen;
  logic        acknowledge_toggle;
  logic [31:0] holding;
  logic [4:0]  core_reset_history;
  logic        acknowledge_clear;

  // Fab: address phase
  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_access = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;

  // A request may still be performed while the fab side is in reset, so the bus is ignored then
  always_ff @(posedge clk_fab) begin
    if (take && !fab_reset) begin
      request_address <= ahb_haddr[11:2];
      request_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (phase == PHASE_SEND) begin
      request_data <= ahb_hwdata;
    end
  end

  // Fab: acknowledge detector, following A2 in every cycle
  mbd_sync u_acknowledge_sync (
    .clk      (clk_fab),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  always_ff @(posedge clk_fab) begin
    acknowledge_seen <= acknowledge_sync;
  end

  assign acknowledge = acknowledge_sync != acknowledge_seen;

  // Fab: transfer phase and response
  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      phase <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else if (take) begin
      ahb_hreadyout <= 1'b0;
      ahb_hrdata <= '0;
      if (!word_access || core_reset_seen) begin
        phase <= PHASE_ERROR1;
        ahb_hresp <= 1'b1;
      end else begin
        phase <= PHASE_SEND;
        ahb_hresp <= 1'b0;
      end
    end else begin
      ahb_hrdata <= '0;
      case (phase)
        PHASE_SEND: begin
          if (core_reset_seen) begin
            phase <= PHASE_ERROR1;
            ahb_hresp <= 1'b1;
          end else begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (core_reset_seen) begin
            phase <= PHASE_ERROR1;
            ahb_hresp <= 1'b1;
          end else if (acknowledge) begin
            phase <= PHASE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= request_write ? 32'd0 : holding;
          end
        end
        PHASE_ERROR1: begin
          phase <= PHASE_ERROR2;
          ahb_hreadyout <= 1'b1;
        end
        PHASE_ERROR2: begin
          phase <= PHASE_IDLE;
          ahb_hresp <= 1'b0;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Fab: request toggle, cleared only while both domains are in reset, and only from the third fab
  // edge of the AHB reset on. By then the core sees that reset (S2 of its clk_core synchronizer) for
  // any clock phase, a wire of up to 1 ns to the synchronizer and a first stage that resolves a cycle
  // late, so the change is never performed. The core reset needs no wait of its own here: the fab side
  // acts on it one fab edge after its own S2, at least 5 ns after the pin falls, when the core is in
  // reset already.
  always_ff @(posedge clk_fab) begin
    fab_reset_history <= {fab_reset_history[0], fab_reset};
  end

  assign request_clear = fab_reset && fab_reset_history == 2'b11 && core_reset_seen;

  always_ff @(posedge clk_fab) begin
    if (request_clear) begin
      request_toggle <= 1'b0;
    end else if (!fab_reset && !take && phase == PHASE_SEND && !core_reset_seen) begin
      request_toggle <= !request_toggle;
    end
  end

  // Fab: interrupt, three fab edges behind the core register
  mbd_sync u_irq_sync (
    .clk      (clk_fab),
    .data_in  (irq_core),
    .data_out (irq_sync)
  );

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // Core: request detector, following R2 in every cycle
  mbd_sync u_request_sync (
    .clk      (clk_core),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  always_ff @(posedge clk_core) begin
    request_seen <= request_sync;
  end

  assign perform = request_sync != request_seen && !core_reset && !fab_reset_seen;

  // Core: acknowledge toggle, cleared only while both domains are in reset, and only once the core
  // reset has been active for six core cycles. By then the fab side sees the core reset (S2 of its
  // clk_fab synchronizer) for any clock phase, a wire of up to 1 ns to the synchronizer and a first
  // stage that resolves a cycle late, so the change is never taken as an acknowledge. The AHB reset
  // needs no such wait here: the fab side takes it from the pin.
  always_ff @(posedge clk_core) begin
    core_reset_history <= {core_reset_history[3:0], core_reset};
  end

  assign acknowledge_clear = core_reset && core_reset_history == 5'b11111 && fab_reset_seen;

  always_ff @(posedge clk_core) begin
    if (acknowledge_clear) begin
      acknowledge_toggle <= 1'b0;
    end else if (perform) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // Core: read data holding register, no reset so that a core reset cannot change a read in flight
  always_ff @(posedge clk_core) begin
    if (perform && !request_write) begin
      holding <= read_data;
    end
  end

endmodule
