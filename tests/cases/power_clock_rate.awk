# -----------------------------------------------------------------------------
# power_clock_rate.awk : one macro clock pin left to its clock's rate
# -----------------------------------------------------------------------------
                { print }
END             { print "u_buffer1\\.g_bank\\[0\\]\\.u_bank\\.u_macro/rclk" }
