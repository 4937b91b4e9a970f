// Metal-programmable revision byte of ID.
module fse_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit has a TIEHIx1 and a TIELOx1 side by side, and only one of them drives the bit. The other stays in the
  // layout unconnected, so that a change of the metal layers alone can flip the bit. Synthesis cannot merge the
  // value into the read logic, since it comes from a cell output. Both cells are kept, the unconnected one too.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* keep *) TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule
