// Register port crossing from clk_reg to clk_core with a four-phase handshake.
module tbd_reg_port (
  input         clk_reg,
  input         rst_reg_n,
  input         clk_core,
  input         rst_core_n,
  input         reg_req,
  input         reg_write,
  input  [7:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  output        acc_valid,
  output        acc_write,
  output [7:0]  acc_addr,
  output [31:0] acc_wdata,
  input  [31:0] acc_rdata
);

  reg        request_in;
  reg        write_in;
  reg [7:0]  address_in;
  reg [31:0] data_in;
  reg        request;
  reg        hold_write;
  reg [7:0]  hold_address;
  reg [31:0] hold_data;
  reg        acknowledge_out;
  reg [31:0] read_data_out;
  reg        request_served;    // reg_ack seen for the request that is still high
  reg        request_seen;
  reg        access;
  reg        access_write;
  reg [7:0]  access_address;
  reg [31:0] access_data;
  reg        acknowledge;
  reg [31:0] read_hold;

  wire acknowledge_synced;
  wire request_synced;

  // PORT INPUT REGISTERS

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_in <= 1'b0;
      write_in <= 1'b0;
      address_in <= 8'd0;
      data_in <= 32'd0;
    end else begin
      request_in <= reg_req;
      write_in <= reg_write;
      address_in <= reg_addr;
      data_in <= reg_wdata;
    end
  end

  // REQUEST SIDE

  // A new access also waits for an acknowledge left over from a reset to fall.
  wire start = request_in & ~request_served & ~request & ~acknowledge_synced & ~acknowledge_out;
  wire done = request & acknowledge_synced;

  // The served flag has no reset and takes reg_req from the pin, so that it keeps its value
  // through a register-port reset and still sees reg_req fall during one. A request that was
  // acknowledged before the reset is then not performed again.
  always @(posedge clk_reg) begin
    request_served <= acknowledge_out | (request_served & reg_req);
  end

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // The holding registers have no reset, so a reset of either side cannot change an access in flight.
  always @(posedge clk_reg) begin
    if (start) begin
      hold_write <= write_in;
      hold_address <= address_in;
      hold_data <= data_in;
    end
  end

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      acknowledge_out <= 1'b0;
    end else if (done) begin
      acknowledge_out <= 1'b1;
    end else if (!request_in && !acknowledge_synced) begin
      acknowledge_out <= 1'b0;
    end
  end

  // read data after reads only
  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      read_data_out <= 32'd0;
    end else if (done && !hold_write) begin
      read_data_out <= read_hold;
    end
  end

  tbd_sync u_sync_acknowledge (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  assign reg_ack = acknowledge_out;
  assign reg_rdata = read_data_out;

  // CORE SIDE

  tbd_sync u_sync_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_synced)
  );

  // The access comes one cycle after the request is seen, from registers beside the port, and
  // the acknowledge rises with the read data. The register file, 1.4 mm away, is then reached
  // and read back over plain clk_core paths instead of from the clk_reg holding registers.
  wire request_new = request_synced & ~request_seen;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_synced;
      access <= request_new;
      acknowledge <= request_synced & (access | acknowledge);
    end
  end

  // access fields, no reset like the holding registers
  always @(posedge clk_core) begin
    if (request_new) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_data <= hold_data;
    end
  end

  // read data for clk_reg, no reset like the holding registers
  always @(posedge clk_core) begin
    if (access) begin
      read_hold <= acc_rdata;
    end
  end

  assign acc_valid = access;
  assign acc_write = access_write;
  assign acc_addr = access_address;
  assign acc_wdata = access_data;

endmodule
