// Top smoke test for both slice counts

`timescale 1ps / 1ps

module tb_top_pair;

    bit eight_finished;
    bit six_finished;
    int eight_failures;
    int six_failures;
    int eight_passed;
    int six_passed;
    int eight_failed;
    int six_failed;
    int passed;
    int failed;

    tb_top #(
        .NUM_SLICES (8)
    ) eight (
        .start        (1'b1),
        .finished     (eight_finished),
        .failures     (eight_failures),
        .tests_passed (eight_passed),
        .tests_failed (eight_failed)
    );

    tb_top #(
        .NUM_SLICES (6)
    ) six (
        .start        (eight_finished),
        .finished     (six_finished),
        .failures     (six_failures),
        .tests_passed (six_passed),
        .tests_failed (six_failed)
    );

    // Run the two builds one after the other
    initial begin
        wait (six_finished);
        passed = eight_passed + six_passed;
        failed = eight_failed + six_failed;
        $display("top smoke: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || eight_failures != 0 || six_failures != 0) begin
            $display("TOP SMOKE FAIL");
            $fatal(1, "top smoke test failed");
        end
        $display("TOP SMOKE PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd4_000_000_000);
        $display("TOP SMOKE FAIL");
        $fatal(1, "watchdog: the test did not finish");
    end

endmodule
