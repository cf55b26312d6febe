// Top with one fail flag too few and two collars on the same flags
module rsch (
  output logic [19:0]  mbist_fail
);

  rsch_staging u_staging (
    .bist_fail         (bist_fail[7:0])
  );

  rsch_tlp_builder u_tlp_builder (
    .bist_fail_page    (bist_fail[15:8]),
    .bist_fail_context (bist_fail[15:14])
  );

  rsch_completion u_completion (
    .bist_fail_cq_base  (bist_fail[19]),
    .bist_fail_cq_state (bist_fail[20])
  );

endmodule
