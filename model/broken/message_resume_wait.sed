# resume does not wait for the writes in flight
s/^  stopped & flight_count() = 0$/  stopped/
