// ===========================================================================
// power_window.sv    activity of the bench over one time window
// ===========================================================================

`timescale 1ns/1ps

module power_window;

    tikopia_suu_tb bench ();

    real   from_ns;
    real   to_ns;
    string activity_file;

    initial begin
        if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)
                || !$value$plusargs("activity=%s", activity_file)) begin
            $display("POWER FAIL: +from_ns, +to_ns and +activity are needed");
            $finish;
        end
        #(from_ns);
        $dumpfile(activity_file);
        $dumpvars(0, bench.dut);
        #(to_ns - from_ns);
        $finish;
    end

    // The bench may end the run itself at the window's end
    final begin
        $display("POWER WINDOW %0.1f %0.1f ended %0.1f", from_ns, to_ns, $realtime);
    end

endmodule
