// Metal revision of the ID register
// Each bit of the revision byte comes from a tie cell of its own, which synthesis and the layout keep. The
// layout places a tie cell of the other value beside each, so that a change in metal alone moves a bit's net
// from one to the other.

module revision_id #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (REVISION[b]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (.H(revision[b]));
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (.L(revision[b]));
    end
  end

endmodule
