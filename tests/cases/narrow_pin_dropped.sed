# scan_en missing from the pin order
/^south,scan_en,/d
