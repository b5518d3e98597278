module bank_write_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         csi_start,
  input  logic [7:0]   csi_address,
  input  logic [15:0]  csi_rate,
  input  logic [255:0] csi_signature,
  input  logic         fb_start,
  input  logic [7:0]   fb_address,
  input  logic [23:0]  fb_rate,
  input  logic [27:0]  avg_init,
  input  logic [3:0]   pf_shift,

  output logic         request,
  output logic         write,
  output logic         csi,
  output logic [7:0]   address,
  input  logic         grant,
  input  logic [63:0]  read_word,
  input  logic         read_valid,
  output logic [63:0]  word,

  output logic         wr_done,
  output logic         fb_done
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    FETCH,
    LOAD,
    UPDATE,
    NORM,
    WRITE
  } state_t;

  state_t      state;
  logic        start;
  logic        write_csi;
  logic [1:0]  update_count;
  logic [27:0] word_average;
  logic [15:0] word_rate;
  logic [19:0] word_norm;
  logic        norm_ready;
  logic [27:0] updated_average;
  logic [27:0] initial_average;

  assign start   = csi_start | fb_start;
  assign request = ((state == IDLE) & start) | (state == READ) | (state == WRITE);
  assign write   = (state == WRITE);
  assign csi     = csi_start | (write_csi & !fb_start);
  assign address = csi ? csi_address : fb_address;
  assign word    = {word_average, word_rate, word_norm};

  // Store an AVG_INIT of 0 as 1, so that the average keeps a logarithm.
  assign initial_average = {avg_init[27:1], avg_init[0] | ~|avg_init};

  // read, modify, write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start & grant) begin
            state <= FETCH;
          end else if (start) begin
            state <= READ;
          end
        end
        READ: begin
          if (grant) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          state <= LOAD;
        end
        LOAD: begin
          if (write_csi) begin
            state <= NORM;
          end else if (read_valid) begin
            state <= UPDATE;
          end else begin
            state <= IDLE;
          end
        end
        UPDATE: begin
          if (update_count == 2'd3) begin
            state <= WRITE;
          end
        end
        NORM: begin
          if (norm_ready) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (grant) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_csi <= csi_start;
    end
    update_count <= (state == UPDATE) ? update_count + 2'd1 : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_done <= 1'b0;
      fb_done <= 1'b0;
    end else begin
      wr_done <= (state == WRITE) & grant & write_csi;
      fb_done <= ((state == WRITE) & grant & !write_csi)
               | ((state == LOAD) & !write_csi & !read_valid);
    end
  end

  // new word
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      word_average <= (write_csi & !read_valid) ? initial_average : read_word[63:36];
      word_rate    <= write_csi ? csi_rate : read_word[35:20];
    end else if ((state == UPDATE) & (update_count == 2'd3)) begin
      word_average <= updated_average;
    end
  end

  bank_norm u_norm (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (csi_start & (state == IDLE)),
    .signature    (csi_signature),
    .restore      ((state == LOAD) & !write_csi),
    .restore_norm (read_word[19:0]),
    .norm         (word_norm),
    .ready        (norm_ready)
  );

  bank_pf_update u_pf_update (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (((state == LOAD) & !write_csi) | (state == UPDATE)),
    .read_average (read_word[63:36]),
    .average      (word_average),
    .rate         (fb_rate),
    .shift        (pf_shift),
    .updated      (updated_average)
  );

endmodule
