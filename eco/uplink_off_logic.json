{
  "top": "rss_uplink_off_logic",
  "files": [
    "eco/uplink_off_logic.v"
  ],
  "bench": {
    "top": "",
    "files": []
  }
}
