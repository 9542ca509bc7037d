set payload_plan {}
