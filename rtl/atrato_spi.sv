// SPI slave port in mode 0 with a toggle handshake to the core clock.
module atrato_spi (
    input  logic       clk,
    input  logic       rst_n,          // core reset, synchronized to clk
    input  logic       pin_rst_n,      // chip reset pin, unsynchronized
    input  logic       test_mode,

    // PINS
    input  logic       spi_sck,
    input  logic       spi_csn,
    input  logic       spi_mosi,
    output logic       spi_miso,

    // CORE SIDE
    output logic       rx_valid,       // one pulse per received byte
    output logic       rx_start,       // the byte is the first of its frame
    output logic [7:0] rx_byte,
    input  logic       tx_load,        // byte to shift out at the next byte boundary
    input  logic [7:0] tx_byte
);

    logic       sck_rst_n;
    logic       frame_rst_n;
    logic       arm_rst_n;
    logic       out_rst_n;
    logic       in_frame;
    logic       armed;
    logic       frame_enable;
    logic [2:0] bit_count;
    logic [6:0] shift_in;
    logic       later_byte;
    logic [1:0] byte_count;
    logic [7:0] shift_out;
    logic       byte_end;
    logic [7:0] rx_hold;
    logic       rx_first;
    logic       rx_toggle;
    logic       rx_sync;
    logic       rx_seen;
    logic [7:0] tx_hold;
    logic       tx_toggle;
    logic       tx_sync;
    logic       tx_taken;
    logic       tx_pending;

    // SPI CLOCK RESETS
    atrato_reset_sync u_sck_reset (
        .clk       (spi_sck),
        .rst_n_in  (pin_rst_n),
        .test_mode (test_mode),
        .rst_n_out (sck_rst_n)
    );

    assign frame_rst_n = test_mode ? sck_rst_n : !spi_csn;
    assign arm_rst_n   = test_mode ? sck_rst_n : pin_rst_n;
    assign out_rst_n   = frame_rst_n && arm_rst_n;

    // ARMING AFTER RESET
    // A reset released in the middle of a frame must not restart the bit counter
    // on a running clock, so the frame logic only runs once a first edge of a
    // frame has been seen after the reset. armed takes the pin reset directly,
    // because the synchronized one would swallow the first edges of the first
    // frame. Within a frame armed keeps its value, so a release there cannot
    // upset it, and between frames spi_sck is still.
    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            in_frame <= 1'b0;
        end else begin
            in_frame <= 1'b1;
        end
    end

    always_ff @(posedge spi_sck or negedge arm_rst_n) begin
        if (!arm_rst_n) begin
            armed <= 1'b0;
        end else if (!in_frame) begin
            armed <= 1'b1;
        end
    end

    assign frame_enable = armed || !in_frame;

    // BIT COUNTER AND SHIFT REGISTERS
    // The reset state is all zeros, because a simulation that starts with spi_csn
    // high gets no reset edge here before its first frame.
    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count  <= '0;
            shift_in   <= '0;
            later_byte <= 1'b0;
            byte_count <= '0;
        end else if (frame_enable) begin
            bit_count <= bit_count + 3'd1;
            shift_in  <= {shift_in[5:0], spi_mosi};
            if (byte_end) begin
                later_byte <= 1'b1;
            end
            if (byte_end && (byte_count != 2'd3)) begin
                byte_count <= byte_count + 2'd1;
            end
        end
    end

    // The chip reset clears spi_miso at once, and the frame stays disarmed to its end.
    always_ff @(posedge spi_sck or negedge out_rst_n) begin
        if (!out_rst_n) begin
            shift_out <= '0;
        end else if (frame_enable) begin
            if (byte_end) begin
                shift_out <= (tx_pending && (byte_count == 2'd3)) ? tx_hold : 8'h00;
            end else begin
                shift_out <= {shift_out[6:0], 1'b0};
            end
        end
    end

    assign byte_end = (bit_count == 3'd7);
    assign spi_miso = shift_out[7];

    // HOLDING REGISTERS
    // These are not cleared by spi_csn, so a frame that ends right after its last
    // edge still delivers its byte and leaves both toggles in step with the core.
    // Read data is fetched one byte ahead, so a frame leaves one answer behind.
    // Every byte end takes the pending answer, and only those from the fourth
    // byte on reach spi_miso, which drops the stale one in the next header.
    always_ff @(posedge spi_sck or negedge sck_rst_n) begin
        if (!sck_rst_n) begin
            rx_hold   <= '0;
            rx_first  <= 1'b0;
            rx_toggle <= 1'b0;
            tx_taken  <= 1'b0;
        end else if (byte_end) begin
            rx_hold   <= {shift_in, spi_mosi};
            rx_first  <= !later_byte;
            rx_toggle <= !rx_toggle;
            tx_taken  <= tx_sync;
        end
    end

    atrato_sync u_tx_sync (
        .clk   (spi_sck),
        .rst_n (sck_rst_n),
        .in    (tx_toggle),
        .out   (tx_sync)
    );

    assign tx_pending = (tx_sync != tx_taken);

    // CORE SIDE
    atrato_sync u_rx_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .in    (rx_toggle),
        .out   (rx_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_seen  <= 1'b0;
            rx_valid <= 1'b0;
            rx_start <= 1'b0;
            rx_byte  <= '0;
        end else begin
            rx_seen  <= rx_sync;
            rx_valid <= (rx_sync != rx_seen);
            if (rx_sync != rx_seen) begin
                rx_start <= rx_first;
                rx_byte  <= rx_hold;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_hold   <= '0;
            tx_toggle <= 1'b0;
        end else if (tx_load) begin
            tx_hold   <= tx_byte;
            tx_toggle <= !tx_toggle;
        end
    end

endmodule
