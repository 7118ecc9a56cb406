# a pin order line the check cannot read: scan_en loses its y coordinate
s/^\(south,scan_en,[^,]*,[^,]*\),.*$/\1/
