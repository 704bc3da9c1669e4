# One clock period of slack, which no path has
set eco_required_slack 889.0
