# T312 start request evaluated on T310 as it stood before the cycle's strobe
s/^\(  assign t312_start = t312_request && t312_enable && !t312_running && \)running_after_expiry && !t310_stop;$/\1t310_running;/
