s/\[get_ports nb_ready\]/[get_ports nb_rdy]/g
