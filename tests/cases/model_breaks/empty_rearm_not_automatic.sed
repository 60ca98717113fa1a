# deliberate fault: the arming after an empty automatic sweep is not marked automatic, so no second one follows
# run: stop_apb
s/^        auto_armed = 1;$/        auto_armed = !(acq_done \&\& !acq_detected);/
