            // frames leaving the port, with the time of their first transmitted nibble
            initial begin : departure_log
                byte unsigned received [];
                int           gap;
                departure     leaving;

                forever begin
                    phy.receive_frame(received, gap);
                    while (tx_start[p].size() > 1 && tx_start[p][0] < phy.last_start_time - 100.0)
                        fail($sformatf("port %0d: a transmit start at %0.0f ns without a frame", p,
                                       tx_start[p].pop_front()));
                    leaving = new();
                    leaving.data = received;
                    leaving.started = tx_start[p].size() != 0 ? tx_start[p].pop_front() : phy.last_start_time;
                    departures[p].push_back(leaving);
                end
            end
